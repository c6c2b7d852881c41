Sign-off: run H, the base as floorplanned
=========================================

Run H is the base layout with its placement regions holding their units (the run record "Placement regions and run
H"): the cost unit and selector in a 32.4 um band along the east edge with the lambda macro, the window address
generator in a small region under the bank row, and the row-clamping room kept free by hard blockages. The closing
stage now also repairs slew on its extracted wires. The RTL, the outline, the macros, the power grid and the clock
tree's settings are run G's. Built from commit ``bac6abc`` (the layout's inputs) and run from a checkout of commit
``6805d8e``, it gave SIGNOFF PASS in a whole ``signoff run signoff/spce.toml -j 8 --record`` of 1 h 19 min:

::

  PASS  slack        36 of 36 items passed, 781 s
  PASS  ir           2 of 2 items passed, 2955 s
  PASS  drc          3 of 3 items passed, 3281 s
          note: the deck ran on 108 of the die's 540 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3558 s
  PASS  rtl          7 of 7 items passed, 4710 s
          note: not a full proof: 1275 of 72194 compare points rest on 20000 random cycles (u_cost.carry_8, ...)
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS spce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout stood outside the project's usual folder, where sign-off finds no locked limits to compare, so ``lock``
was not applicable; the limits that it read are the locked ones, unchanged since commit ``2336209``.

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
     - +10.4
     - +116.9
     - +154.9
     - +25.7
     - +15.5
     - +9.9
   * - shift
     - +334.1
     - +455.5
     - +522.1
     - +25.7
     - +15.5
     - +9.9

No path fails, so TNS is 0 in every mode and corner. The worst setup path stays inside the cost unit
(``u_cost.group_k_sse[1]`` to ``u_cost.weighted_4[16]``), as in run G, where the unit's worst path had 20.2 ps. Its
logic now fills 58% of the band's rows. Hold at FF gained 2.2 ps.

.. list-table:: Other figures, against run G
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - synthesized cells, placed cells, registers
     - 116,911, 132,919, 22,789
     - 116,911, 135,316, 22,789
   * - cell area, utilization, die area (goal at most 51,520 um2)
     - 20,651 um2, 68.0%, 51,510 um2
     - 20,852 um2, 68.4%, 51,510 um2
   * - power at SS on the workload
     - 225.8 mW (SRAMs 151.9 mW, clock 13.5 mW, leakage 5.0 mW)
     - 225.8 mW (SRAMs 151.8 mW, clock 13.8 mW, leakage 5.0 mW)
   * - static IR drop, VDD and VSS
     - 1.57% and 1.78%
     - 1.39% (8.7 mV) and 1.67% (10.5 mV, at a clock buffer under the bank row, 122.0 167.4 um)
   * - clock skew (``make check-clock``), SS and FF
     - 43.1 ps and 43.9 ps
     - 32.8 ps and 27.5 ps
   * - clock arrival (mean), skew at port registers, clock-pin slew at TT
     - 258.5 ps, 17.8 ps, 37.8 ps
     - 259.8 ps, 18.5 ps (limit 34 ps), 31.3 ps
   * - wire length
     - 861,293 um
     - 886,025 um
   * - DRC, router violations
     - 0 and 0
     - 0 and 0 (86,963 markers in the 14 rules that stock blocks break too are not judged)
   * - coverage, mutants, cycles a job
     - 100%, 99.8%; 30 of 30, 18 of 20; 32.08
     - the same; the survivors are still 110 and 111

The band brings the cost unit and selector beside the result pins, and the gather from the lanes' hand-off registers
now crosses the block once, on 242 repeaters. The layout has 25 mm more wire and 2,397 more placed cells, and power is
the same, while skew and IR drop are lower.

A second draw of DRC windows (``signoff run signoff/spce.toml --only drc --seed 7``, as ``make signoff`` runs it) also
passed, with no violation on another 108 windows (``PASS drc 3 of 3 items passed, 1125 s``).

What was not checked in full: DRC ran on 216 of the die's 540 windows in the two draws, the RTL comparison
rests on random cycles for 1,275 of 72,194 points, and every figure that involves the SRAMs rests on their typical
views and the specification's 2.5 mW each. ``runs/signoff.csv`` holds this run's figures. The project's own checks on
run H passed, each failing on its bad case: ``make check-floorplan``, ``make check-clock-trial``, ``make check-layout``,
``make check-clock``, ``make scan-sim``, ``make reset-sim`` and ``make equivalence`` (EQUIVALENT), and ``make
check-views`` found every arc of the timing models within 1.3 ps of sign-off or pessimistic.
