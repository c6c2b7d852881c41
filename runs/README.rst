Runs
====

Each run that settled a question of the flow has a record in this folder, named by its step and subject. A record gives
the cause, the change and the figures before and after, with lines from the reports, and says what failed or went
unchecked. The table lists the records in the order in which they were made.

.. list-table::
   :header-rows: 1

   * - record
     - step
     - subject
     - result
   * - ``synth_first_count.rst``
     - synthesis
     - cell count and slack at 8 and 4 lanes, first full RTL
     - 188,516 and 115,772 cells against the planned 82,000 and 54,000; the layout estimate misses 680 ps by 105 ps
   * - ``cts_macro_clock.rst``
     - clock tree
     - how the 23 SRAM clock pins join the register tree
     - a buffer at each macro clock pin before the tree puts the macros inside the registers' spread (333.6 to 390.3 ps
       against 334.6 to 365.2 ps with SLVT buffers)
   * - ``place_full_size.rst``
     - placement
     - netlists A and B at full size on the designed floorplan
     - WNS -44.4 ps (A) and -85.0 ps (B) against the target of -34 ps, every failing path bound by its logic
   * - ``floorplan_check.rst``
     - floorplan check
     - the floorplan and scan check on a good and a bad placement
     - netlist B passes, and the bad case fails on the turned bank, the moved pin and the cut chain
   * - ``route_full_size.rst``
     - routing
     - bring-up on the structural netlist, then netlist B through every stage
     - no router violation and no open, WNS -88.9 ps and hold 2.94 ps after extraction, 22.6 minutes for all stages
   * - ``layout_check.rst``
     - layout check
     - the check of the routed database that CI runs, on a good and a bad database
     - netlist B passes with the setup slack open, and the bad case's five faults fail six items
   * - ``constraints_scan_enable.rst``
     - constraints
     - ``scan_en`` bounded by the shift period in the flow's constraints
     - 3,749 of the 5,944 failing ends after the clock tree came from ``scan_en`` and none do now; the routed WNS
       stays at -88.9 ps
   * - ``synth_shared_banks.rst``
     - synthesis
     - cell count and slack after the lane array and cost unit were made smaller
     - 116,786 cells at 8 lanes and 93,279 at 4; the layout estimate misses 680 ps by 83 ps
   * - ``route_shared_banks.rst``
     - every layout stage
     - run C, the shared-bank netlist through routing and GDS in a clean checkout
     - no router violation, setup +6.1 ps at SS and hold +4.8 ps at FF on the flow's extraction; clock skew 189 ps
   * - ``clock_routed.rst``
     - clock check
     - insertion delay and skew of the routed tree at every corner and mode, and the ports against the clock pins
     - run C: skew 32.5 ps (the 189 ps was the tree stage's estimate); run D 60.1 ps; run E 56.0 ps after the closing
       stage resized 12 late clock leaves; ``ref_ready`` misses by 177 ps counted from the pin
   * - ``signoff_first_full.rst``
     - sign-off
     - the first complete run, on run C's layout, both modes
     - timing, power, coverage, mutants and gate-level simulation pass; IR drop, LVS, DRC and four configuration items
       fail, each with its fix
   * - ``power_grid.rst``
     - power grid
     - static IR drop of the first grid and the denser one
     - 6.69% at the lambda macro (run C), 2.96% (run D)
   * - ``close_timing.rst``
     - closing stage
     - hold after detailed routing, repaired on the routed database
     - -0.88 ps after routing; +6.25 ps after the closing stage, with no router violation
   * - ``signoff_run_f.rst``
     - sign-off
     - the whole run on run F, the layout of the RTL freeze
     - SIGNOFF PASS, 28 checks; setup +12.5 ps and hold +6.2 ps, IR drop 2.96%, no DRC or LVS fault
   * - ``port_budget_views.rst``
     - hand-off views
     - the timing models' arcs against sign-off's port slack, on one extraction
     - outputs were 21 to 26 ps optimistic at SS for want of the derates; now every port of both revisions is within
       2 ps of sign-off or pessimistic (run G), and the old views fail 403 arcs
   * - ``power_grid_lambda.rst``
     - power grid
     - the lambda macro's drop and the rails beside the macros
     - 2.96% to 1.57% on VDD and 2.34% to 1.78% on VSS; the bank channels now limit it
   * - ``clock_gates.rst``
     - clock tree
     - the late subtree of the reference buffer's line gate
     - gates at the median of their registers: skew 56.0 to 43.1 ps at SS and 51.8 to 43.9 ps at FF
   * - ``signoff_run_g.rst``
     - sign-off
     - run G, the base for the ECO, commit ``74783fe``
     - SIGNOFF PASS with the die-area goal; func setup +20.2 ps at SS, hold +7.7 ps at FF, IR drop 1.78%
   * - ``eco_row_clamp.rst``
     - ECO
     - the row-clamping revision on run G, again on run H, and for release 1.2 on run H
     - run G: 197 cells added (182 and 15 of the repair) and 13 moved after three designs, SIGNOFF PASS; run H: the
       first count of 213 stopped the stage, 193 after the fixes, none moved, SIGNOFF PASS, setup +7.6 ps at SS, hold +9.9 ps at FF;
       release 1.2: no exception at a port, ``HEIGHT`` writable at any time, 181 cells added and 8 moved, EQUIVALENT,
       SIGNOFF PASS, setup +13.6 ps at SS, hold +9.9 ps at FF
   * - ``mutants_seed7.rst``
     - sign-off
     - a second draw (seed 7) of mutants and DRC windows
     - DRC 0 on another 108 windows; the base's mutants 25 of 30 (bar 26), six survivors that no input shows
   * - ``release_1_0.rst``
     - release
     - ``make signoff`` from a clean clone of commit ``5f77cb8``
     - 18 of 18 steps in 2 h 58 min; SIGNOFF PASS for ``spce`` and ``spce_eco``; both final DEFs rebuilt bit for bit
   * - ``regions_run_h.rst``
     - floorplan, placement, clock tree
     - placement regions that hold their units, judged at placement, on the trial tree and at global routing
     - run G fails the new region checks; run H: east band 17,126 of 17,368 members inside, trial tree skew 32.7 ps,
       24 gcell edges over capacity against 71
   * - ``signoff_run_h.rst``
     - sign-off
     - run H, the base of release 1.1, commit ``bac6abc``
     - SIGNOFF PASS; func setup +10.4 ps at SS, hold +9.9 ps at FF, IR drop 1.67%, skew 32.8 ps
   * - ``clock_gate_checks.rst``
     - testbench
     - the clock gates' rules, checked from outside each gate
     - the gate runs pass 24 of 24 on the RTL and final netlist of each revision and fail on an open gate; the five
       clock-gate survivors of seeds 0 and 7 fail all 12 runs; sign-off's counts stay as they were, since its bench
       may not look inside the design
   * - ``release_1_1.rst``
     - release
     - ``make signoff`` from a clean clone of commit ``28a9eb4``
     - 23 of 23 steps in 3 h 15 min; SIGNOFF PASS for ``spce`` and ``spce_eco``; both final DEFs rebuilt bit for bit as
       run H and its revision
   * - ``power_area_recovery.rst``
     - every layout stage, synthesis, sign-off
     - release 1.3: where run H's cells and power go, trials A to S2 of each lever, run I and its revision
     - run I 122,518 placed cells and 18,105 um2 against run H's 135,316 and 20,851.7 um2; hold cells 2,114 against
       10,630; trial S2 218.99 mW on sign-off's power check
   * - ``mutants_seed7_proofs.rst``
     - equivalence
     - seed 7's survivors 26, 27 and 101 on the revision, by the equivalence checker
     - 26 and 27 equivalent to the revision; 101 undecided by the checker and shown only by an APB3 violation at a
       core clock of 40 ns; on the register file repair's synthesis 101 is shown different by the checker and the
       control stays undecided
   * - ``register_reset_run_k.rst``
     - RTL, bench, every layout stage, sign-off
     - the register file held in a core reset, its bench, and the layout again (runs J and K) with power over and
       then under the goals
     - the bench fails the old register file with 54,740 faults and passes the new one; run J 219.23 mW against the
       219.0 mW goal, run K 217.62 mW with the repairs pricing power

``signoff.csv`` is written by the sign-off command with ``--record``: the rows of ``spce`` from run K's whole sign-off
run, those of ``spce_eco`` from the revision's on run K, and later runs are held to its figures. It is not edited by
hand.

Flow runs
---------

The layout runs at full size whose figures were recorded, each with the last stage it reached. Setup slack is at SS
and hold at the worse corner, on estimated wires at placement and on extracted wires after routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - overflow
     - router violations
     - cell area (um2)
   * - netlist A, normal repair effort
     - place
     - -67.3
     - -25.9
     - not judged
     - density 0.099
     -
     - not recorded
   * - netlist A, high effort
     - place
     - -44.4
     - -4.6
     - not judged
     - density 0.099
     -
     - not recorded
   * - netlist B, high effort, run twice with the same figures
     - final
     - -88.9
     - -86.1
     - 2.94
     - 125 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 44,673
   * - run C, shared-bank netlist, clean checkout of ``5e35fa0``
     - final
     - +6.1
     - 0
     - 4.8
     - 93 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 32,817 at placement
   * - run D, denser grid and the first closing stage, without the SPEF read-back (working tree before ``df7a465``)
     - final
     - 0 (met)
     - 0
     - 11.06
     - not recorded
     - 0
     - 33,567
   * - run E, closing stage on the routed SPEF with clock leaf sizing
     - final
     - 0 (met)
     - 0
     - 6.25
     - not recorded
     - 0
     - 33,734
   * - run F, frozen outline, commit ``2ebda97``
     - final
     - +6.5
     - 0
     - 6.25
     - not recorded
     - 0
     - 33,734
   * - run G, grid and clock closure, commit ``74783fe``
     - final
     - +20.2 (sign-off)
     - 0
     - 7.7 (sign-off)
     - 88 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 33,691
   * - run H, placement regions that hold their units, commit ``bac6abc``
     - final
     - +10.4 (sign-off)
     - 0
     - 9.9 (sign-off)
     - 24 gcell edges over the adjusted capacity, all with free tracks; 10 after the repair
     - 0
     - 33,891
   * - run I, power and area recovery, commit ``1cb2b7f`` (rebuilt from that commit for run J's comparison)
     - final
     - +10.5 (sign-off)
     - 0
     - 4.7 (sign-off)
     - 15 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 31,145
   * - run J, the register file repair with run I's flow, commit ``12a6663``
     - final
     - +12.1 (sign-off's slack check alone)
     - 0
     - 5.0 (sign-off's slack check alone)
     - not recorded
     - 0
     - not recorded
   * - run K, the repairs pricing power, commit ``3544f5a``
     - final
     - +8.5 (sign-off)
     - 0
     - 6.4 (sign-off)
     - 15 gcell edges over the adjusted capacity, all with free tracks; 9 after the repair
     - 0
     - 31,177
   * - ``release_1_2.rst``
     - release
     - ``make signoff`` from a clean clone of commit ``9f667fb``
     - 24 of 24 steps in 3 h 53 min; SIGNOFF PASS for ``spce`` and ``spce_eco``; the base's final DEF bit for bit
       run H's, the revision's the one signed off for the release
   * - ``release_1_3.rst``
     - release
     - ``make signoff`` from a clean clone of commit ``2592c5b``
     - 26 of 26 steps in 2 h 26 min; SIGNOFF PASS for ``spce`` and ``spce_eco`` with their goals; both final DEFs bit
       for bit run K's
