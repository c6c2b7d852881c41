Release 1.1
===========

Release 1.1 is commit ``28a9eb4``. ``make signoff THREADS=8`` ran in a clean clone of that commit, with an empty
``build/`` and an empty ``HOME``, and rebuilt both revisions from the RTL to GDS: synthesis, run H's layout stages, the
ECO, repair and final stages on it, and the revision's patched sources, synthesis and gate-level reference. All
23 of its steps passed, in 3 h 15 min (11,701 s), and it ended with ``23 passed, 0 failed``. Each own check
also failed on its bad case, as it must.

.. code-block:: text

    == signoff-full
    SIGNOFF PASS spce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == signoff-full took 4078 s
    == signoff-drc-sample
    PASS  drc          3 of 3 items passed, 1009 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
    == signoff-drc-sample took 1015 s
    check_floorplan: pass
    == check-floorplan took 6 s
    == check-clock-trial took 17 s
    == check-layout took 26 s
    == check-clock took 24 s
    scan_shift: 0 failed, PASS
    == scan-sim took 37 s
    reset_xsim: 0 failed at 3601.0 ns, PASS
    == reset-sim took 10 s
    gate_sim: 0 of 24 runs failed
    == gate-sim took 83 s
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence took 94 s
    == views took 46 s
    compare_views: 0 failed of 2380 arcs, bar 10 ps
    == check-views took 35 s
    == signoff-eco-full
    PASS  frozen       6 of 6 items passed, 706 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    == signoff-eco-full took 4463 s
    == signoff-eco-drc-sample
    PASS  drc          3 of 3 items passed, 1104 s
    == signoff-eco-drc-sample took 1119 s
    check_eco: pass
    == check-eco took 24 s
    == check-layout-eco took 32 s
    == check-clock-eco took 24 s
    == scan-sim-eco took 35 s
    == reset-sim-eco took 11 s
    == gate-sim-eco took 103 s
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    == equivalence-eco took 296 s
    == views-eco took 68 s
    compare_views: 0 failed of 2436 arcs, bar 10 ps
    == check-views-eco took 45 s
    23 passed, 0 failed

The lock check is not applicable outside the project's workspace, where the clone ran; CI runs it on every landing.
``record`` passed in both configurations (18 of 18 items for ``spce``, 19 of 19 for ``spce_eco``): every recorded
figure lies within 2% of ``runs/signoff.csv``, whose rows come from run H's sign-off run and the revision's run on run
H. The run rebuilt both final DEFs bit for bit (SHA-256 ``c4a2f602...`` for the base and ``499ea1bc...`` for the
revision, the same as the databases of those separate runs), and every sign-off figure of the release run equals
theirs but the simulator's run time and the check times, so the README's table holds for this run. The GDS files have
the same size as those runs' and differ only in the time stamps of their library and structure records (278 records in
the base, 279 in the revision; compared record by record, every other record is equal).

Figures of the release run
--------------------------

.. list-table:: Worst slack (ps), both modes, from sign-off's figures (``setup_slack_MODE_CORNER_ns`` and
   ``hold_slack_MODE_CORNER_ns``, which take the port paths in too)
   :header-rows: 1

   * - revision, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - base, func
     - +10.4
     - +116.9
     - +154.9
     - +25.7
     - +15.5
     - +9.9
   * - base, shift
     - +334.1
     - +455.5
     - +522.1
     - +25.7
     - +15.5
     - +9.9
   * - revision, func
     - +7.6
     - +107.4
     - +155.1
     - +25.7
     - +15.5
     - +9.9
   * - revision, shift
     - +334.0
     - +455.5
     - +522.1
     - +25.7
     - +15.5
     - +9.9

No path fails in either revision, so TNS is 0 in every mode and corner.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - base
     - row-clamping revision
   * - insertion, SS (``check-clock``, func and shift)
     - 254.9 to 287.7 ps, mean 263.1, skew 32.8 ps
     - 254.9 to 287.7 ps, mean 263.2, skew 32.8 ps
   * - insertion, FF (``check-clock``, func and shift)
     - 167.1 to 194.6 ps, mean 177.4, skew 27.5 ps
     - 167.1 to 194.6 ps, mean 177.5, skew 27.5 ps
   * - skew at the port registers (sign-off, SS)
     - 18.5 ps
     - 18.4 ps
   * - clock slew (sign-off, TT)
     - 31.3 ps
     - 43.4 ps
   * - static IR drop, VDD / VSS
     - 1.39% (8.73 mV) / 1.67% (10.5 mV)
     - 1.37% (8.65 mV) / 1.66% (10.5 mV)
   * - cells, synthesized / placed
     - 116,911 / 135,316
     - 117,093 (reference) / 135,509
   * - cell area, utilization
     - 20,852 um2, 68.4%
     - 20,883 um2, 68.5%
   * - die area
     - 51,510 um2 (goal 51,520)
     - 51,510 um2
   * - SLVT share (``check-layout``)
     - 14.6%
     - 14.6%
   * - power on the workload
     - 225.8 mW (SRAMs 151.8)
     - 225.3 mW (SRAMs 151.8)
   * - ECO disturbance (sign-off ``goals``)
     - 
     - 193 added, 0 moved (at most 200 and 600)
   * - east band (``check-layout``)
     - 17,126 of 17,368 members inside, 242 repeaters on the way in, 57.9% of its rows
     - 17,126 of 17,367 inside, 241 repeaters, 57.9%
   * - window address region (``check-layout``)
     - 46 of 47 members inside, 1 repeater, 48.0% of its rows (the room is blocked)
     - 73 of 74 inside, 1 repeater, 5.0% of its rows (the room is open to the change)
   * - row-clamping room
     - 0 base cells
     - holds the change
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - mutants (seed 0), all / control
     - 30 of 30 / 18 of 20 (110 and 111 survive)
     - 30 of 30 / 18 of 20 (110 and 111 survive)
   * - cycles a job
     - 32.08
     - 32.08
   * - views against sign-off (``check-views``)
     - 0 of 2,380 arcs over 10 ps optimistic
     - 0 of 2,436
   * - gate runs (``gate-sim``)
     - 24 of 24
     - 24 of 24
   * - equivalence with the RTL
     - EQUIVALENT
     - EQUIVALENT (patched RTL)

Insertion and skew at every corner come from ``make check-clock`` and ``make check-clock-eco`` in the same run, on
the flow's extraction of the final layout (SS and FF, func and shift, which have one tree).

Own checks of the release run
-----------------------------

Each own check passed on the release's layouts and failed on its bad case in the same run: ``check-floorplan`` (7
faults of its bad case, the region and room items among them), ``check-clock-trial`` and ``check-clock`` (skew 308.6
and 307.4 ps in the bad tree), ``check-layout`` (10 faults), ``scan-sim`` (2), ``reset-sim`` (2), ``gate-sim`` (the
cost unit's gate held open fails the workload run), and on the revision ``check-eco`` (5), ``check-layout-eco`` (9),
``check-clock-eco`` (2), ``scan-sim-eco``, ``reset-sim-eco`` and ``gate-sim-eco``. ``check-views`` and
``check-views-eco`` compared every port at SS and FF with this run's sign-off reports: worst optimism 1.3 ps
(``src_data[94]``, hold at SS), worst pessimism 10.7 ps (``res_ready``, setup at SS), as on run H.

DRC windows
-----------

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows of 540
     - markers in stock rules (not judged)
   * - release 1.1, base
     - 0
     - 108
     - 86,963
   * - release 1.1, base, ``signoff-drc-sample``
     - 7
     - 108
     - 87,033
   * - release 1.1, revision
     - 0
     - 108
     - 86,581
   * - release 1.1, revision, ``signoff-eco-drc-sample``
     - 7
     - 108
     - 87,142

Each run found no violation.

What the release run did not cover
----------------------------------

- ``lock``: not applicable in the clone's folder, as above.
- Sign-off's mutant check counts the five mutants that hold a clock gate open as survivors (seed 0: 110 and 111), since
  its bench may not look inside the design; ``make gate-sim`` and ``make gate-sim-eco`` in the same run catch an open
  gate (run record "Clock gate checks").
- The whole runs keep sign-off's own seed 0 for their mutants; seed 7's draw of the base misses the mutant bar by one
  (run record "Sign-off's second draw"), and the release run drew DRC windows only with seed 7.
- The SRAM figures are estimates, since the fakeram macros have typical views only.
