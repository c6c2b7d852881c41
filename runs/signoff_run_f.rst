Sign-off: run F, the first SIGNOFF PASS
=======================================

Run F is the layout of the RTL freeze (commit ``2ebda97``): the frozen outline, the denser grid, the GDS merge with the
cells' own layouts and the closing stage. The whole ``signoff run signoff/spce.toml -j 6 --record`` took 1 h 20 min,
and its largest process held 19.8 GB. Both modes were timed at SS, TT and FF.

::

  PASS  lvs          7 of 7 items passed, 1019 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  slack        36 of 36 items passed, 1763 s
  PASS  ir           2 of 2 items passed, 2978 s
  PASS  drc          3 of 3 items passed, 3870 s
          note: the deck ran on 108 of the die's 540 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 4183 s
          note: not a full proof: 1276 of 72194 compare points rest on 20000 random cycles (u_cost.carry_8, ...)
  PASS  clocks       16 of 16 items passed, 4780 s
  SIGNOFF PASS spce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +12.5
     - +115.6
     - +159.9
     - +25.1
     - +16.1
     - +6.2
   * - shift
     - +378.5
     - +486.2
     - +542.7
     - +25.1
     - +16.1
     - +6.2

No path fails, so TNS is 0 in every mode and corner.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells, registers
     - 116,911, 132,575, 22,789
   * - cell area, utilization
     - 20,694 um2, 68.1%
   * - power at SS on the workload
     - 227.9 mW (SRAMs 151.9 mW, clock 13.3 mW, leakage 5.5 mW)
   * - static IR drop
     - 2.96% (18.7 mV), at the lambda macro
   * - DRC, router violations
     - 0 and 0 (95,514 markers in the 14 rules that stock blocks break too are not judged)
   * - clock arrival (mean), skew at port registers, clock-pin slew at TT
     - 259.2 ps at SS, 15.5 ps, 29.7 ps
   * - coverage, mutants
     - 100% of lines, 99.8% of branches; 30 of 30 and 18 of 20
   * - cycles a job
     - 32.08

What was not checked in full: DRC ran on a fifth of the die (108 of 540 windows, which sign-off draws), the RTL
comparison rests on random cycles for 1,276 of 72,194 points, and every figure that involves the SRAMs rests on their
typical views and the specification's 2.5 mW each. ``runs/signoff.csv`` holds the figures that this run recorded, which
later runs are held to.

``make signoff`` from a clean checkout of commit ``01530df`` rebuilt run F (the same clock figures to 0.1 ps) and passed
all eight steps in 84 minutes. Its sign-off run gave SIGNOFF PASS with 28 checks, the ``record`` check among them, so its
figures lie within 2% of ``runs/signoff.csv``. ``lock`` had nothing to compare in that checkout.
