Sign-off: run G, the base for the row-clamping ECO
==================================================

Run G is the base layout after the closure of its thin margins: the power grid over the lambda macro and beside the
macros (the run record "Power grid: the lambda macro and the rows beside the macros"), the clock gates at their
registers (the run record "Clock tree: the clock gates at their registers"), M2 kept clear over the row-clamping room,
and every stage after the tree timed with propagated clocks. The RTL and the outline are run F's. Built from commit
``74783fe``, it gave SIGNOFF PASS in a whole ``signoff run signoff/spce.toml -j 6 --record`` of 1 h 26 min, with the
die-area goal of the locked limits in it. It is the database that the ECO starts from.

::

  PASS  ir           2 of 2 items passed, 2668 s
  PASS  drc          3 of 3 items passed, 3996 s
          note: the deck ran on 108 of the die's 540 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 5174 s
          note: not a full proof: 1287 of 72194 compare points rest on 20000 random cycles (u_cost.carry_8, ...)
  PASS  goals        2 of 2 items passed, 0 s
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
     - +20.2
     - +129.2
     - +166.6
     - +27.4
     - +16.2
     - +7.7
   * - shift
     - +383.8
     - +489.6
     - +544.9
     - +27.4
     - +16.2
     - +7.7

No path fails, so TNS is 0 in every mode and corner.

.. list-table:: Other figures, against run F
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - synthesized cells, placed cells, registers
     - 116,911, 132,575, 22,789
     - 116,911, 132,919, 22,789
   * - cell area, utilization, die area (goal at most 51,520 um2)
     - 20,694 um2, 68.1%, 51,510 um2
     - 20,651 um2, 68.0%, 51,510 um2
   * - power at SS on the workload
     - 227.9 mW
     - 225.8 mW (SRAMs 151.9 mW, clock 13.5 mW, leakage 5.0 mW)
   * - static IR drop, VDD and VSS
     - 2.96% and 2.34%, at the lambda macro
     - 1.57% and 1.78%, in the bank channels
   * - clock skew (``make check-clock``), SS and FF
     - 56.0 ps and 51.8 ps
     - 43.1 ps and 43.9 ps
   * - clock arrival (mean), skew at port registers, clock-pin slew at TT
     - 259.2 ps, 15.5 ps, 29.7 ps
     - 258.5 ps, 17.8 ps, 37.8 ps
   * - DRC, router violations
     - 0 and 0
     - 0 and 0 (99,313 markers in the 14 rules that stock blocks break too are not judged)
   * - coverage, mutants, cycles a job
     - 100%, 99.8%; 30 of 30, 18 of 20; 32.08
     - the same

What was not checked in full: DRC ran on 108 of the die's 540 windows, with sign-off's default draw, the RTL comparison
rests on random cycles for 1,287 of 72,194 points, and every figure that involves the SRAMs rests on their typical
views and the specification's 2.5 mW each. ``runs/signoff.csv`` holds this run's figures. The project's own checks on
run G passed: ``make check-clock`` (above), ``make check-floorplan``, ``make check-layout``, ``make scan-sim`` and
``make reset-sim``.

Noticed and left as it is: the two placement regions of the floorplan, the east band of the cost unit and selector and
the window address generator's, have lost their members since the scan flops replaced the registers at placement, so
they hold only fill (about 11,000 um2, a fifth of the core), and the units sit west of them. The layout meets every
target this way, and the fix (the new scan flops taking the place of the old ones in their groups) changes the whole
placement, so it is left for a later base.
