Release 1.3: power and area recovery (run I)
=============================================

Run H signs off, but it grows from 116,911 synthesized cells to 135,316 placed, and its power on the workload is
225.8 mW. Release 1.3 asks for 3% less power and standard-cell area on both revisions, on the same RTL, outline,
macros, pins and power grid, with setup at the slow corner kept at +10 ps or better in ``func``. The goals are
219.0 mW and 20,220 um2 on the base and 218.7 mW and 20,260 um2 on the row-clamping revision.

Where run H's cells and power go
--------------------------------

``make census`` (``scripts/cell_census.py``) sorts the final DEF's cells by kind, the hold cells by the class of path
that they fix and the stage that added them, and takes each cell's power from sign-off's table of instances. On run
H (final DEF ``c4a2f602``, sign-off's power run of ``runs/signoff_run_h.rst``):

.. code-block:: text

    placed cells 135316, standard-cell area 20851.7 um2

    kind                               cells  area um2  share  power mW  leak mW
    logic                              91424   10712.3  51.4%     20.36    0.847
    register                           22789    8360.9  40.1%     35.40    0.688
    hold cell                          10630     855.4   4.1%      1.58    0.015
    setup repair buffer                 7540     549.7   2.6%      2.53    0.201
    clock tree buffer                   1215     198.5   1.0%     13.61    0.197
    setup repair remap                   967     110.2   0.5%      0.26    0.034
    port buffer                          625      46.6   0.2%      0.05    0.001
    clock gate                            21      10.2   0.0%      0.16    0.008
    slew and load repair                  87       7.2   0.0%      0.05    0.000
    tie                                   18       0.8   0.0%      0.00    0.000
    macro                                 23       0.0   0.0%     94.34    2.965

The macros' 94.3 mW is their clock pins' energy (2.69 pJ a cycle each) and leakage, and sign-off adds 2.5 mW a macro
(57.5 mW) from the limits, so the SRAMs come to 151.8 mW and stay as they are. The rest, 74.0 mW, is mostly the
registers' clock pins (35.4 mW, of which 30.9 mW internal) and the clock tree (13.6 mW). Hold cells by class:

.. list-table::
   :header-rows: 1

   * - class of path
     - after the tree
     - after global routing
     - closing stage
     - all
     - area um2
     - power mW
   * - scan ``QN`` to ``SI`` (``shift``)
     - 3,095
     - 2,177
     - 2,357
     - 7,629
     - 607.3
     - 1.13
   * - register to register (``func``)
     - 1,299
     - 816
     - 110
     - 2,225
     - 189.4
     - 0.23
   * - macro data inputs
     - 479
     - 123
     - 117
     - 719
     - 53.8
     - 0.22
   * - ports
     - 53
     - 4
     - 0
     - 57
     - 4.9
     - 0.00

Every hold cell is a ``BUFx2`` (7,853) or ``BUFx4`` (2,758) in RVT. Threshold voltages of the placed cells: 30.4% LVT,
55.0% RVT, 14.6% SLVT, which leaks 1.47 of the 2.0 mW of standard-cell leakage. Registers by kind: 16,212 RVT
``SDFHx1`` (1.36 uW each on the workload), 3,099 LVT (1.67 uW), 1,860 SLVT (2.09 uW), 1,137 of drive 2 and 367 of
drive 4 in SLVT (4.21 uW). By unit, the lanes take 29.3 mW, the filter banks 21.6 mW and the reference and source
buffers' logic 8.0 mW beside their macros.

The levers, with the saving expected from these figures:

.. list-table::
   :header-rows: 1

   * - lever
     - cause in run H
     - expected
   * - scan chains by clock leaf
     - 7,629 hold cells on scan links across leaves
     - -550 um2, -1.0 mW
   * - hold margin from the measured gap, hold cells allowed
     - 10 ps on top of the 8 ps uncertainty, BUFx2 chains
     - -100 um2, -0.2 mW
   * - threshold voltage and size recovered on paths with slack
     - SLVT and drive-4 registers, SLVT logic
     - -2 to -3 mW
   * - small drive strengths in synthesis
     - the stock list keeps synthesis on drive 1 and up
     - logic area and its switching
   * - macro clock lead
     - 719 hold cells at macro inputs
     - at most -54 um2, -0.2 mW

Run I's working targets leave room for the revision, which adds about 35 um2 and no measurable power: at most
20,180 um2 and 218.5 mW.

Trials
------

Each trial ran the whole flow on the netlist with one or more levers added, and was judged on the final database
(``make census``, the flow's own timing at the slow and fast corners, the router's report) and, where it decided a
lever, on sign-off's power check alone (``signoff run signoff/spce.toml --only power``, own ``--out``). The flow's
setup figure is the worst ``clk`` path at the slow corner, its hold figure the worst at the fast corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed cells
     - area um2
     - hold cells (scan links)
     - SLVT
     - setup, hold (ps)
     - router
     - power mW
   * - H
     - release 1.1
     - 135,316
     - 20,851.7
     - 10,630 (7,629)
     - 14.6%
     - +6.43, +10.17
     - 0
     - 225.8
   * - A
     - chains by clock leaf, leaves in falling arrival
     - 129,002
     - 20,424.9
     - 3,784 (666)
     - 16.7%
     - +12.81, +10.57
     - 1
     -
   * - B
     - A, hold margin 5 ps, hold cells allowed
     - 126,351
     - 20,163.5
     - 1,933 (165)
     - 16.3%
     - +12.17, +6.93
     - 0
     - 226.15
   * - C
     - B, the layout tool's own power recovery
     - 126,376
     - 20,164.9
     - 1,958 (167)
     - 16.3%
     - +12.17, +6.92
     - 0
     -
   * - D
     - B, leaves in bands of 8 ps along the strip
     - 127,064
     - 20,277.4
     - 2,268 (346)
     - 16.0%
     - +7.16, +6.24
     - 0
     -
   * - E
     - D, chains end at their pins, slew repair after the stitching, own recovery
     - 126,333
     - 20,114.7
     - 2,342 (305)
     - 9.9%
     - +6.69, +7.46
     - 0
     - 223.03
   * - F
     - E, clock tree in LVT
     - 127,413
     - 20,183.8
     - 3,098 (496)
     - 9.1%
     - +4.79, +6.93
     - 0
     -
   * - G
     - E, clock leaves in LVT
     - 126,526
     - 20,131.6
     - 2,437 (305)
     - 8.7%
     - -3.09, +6.60
     - 0
     -
   * - S
     - G, synthesis with the small drive strengths
     - 123,148
     - 18,187.8
     - 2,346 (351)
     - 14.3%
     - -0.42, +6.70
     - 1
     -
   * - S2
     - E, synthesis with the small drive strengths
     - 122,727
     - 18,155.4
     - 2,034 (350)
     - 14.7%
     - +2.01, +6.32
     - 1
     - 218.99

Trial A stitched the chains again once the tree stood, each chain taking whole leaves of one strip in falling clock
arrival. The scan links' hold cells fell from 7,629 to 666, but the links ran up and down the 188 um strips (58.7 mm
of links became 105.5 mm), and the tree stage's setup repair, which had 12 failing ends on run H, met 945 and upsized
8,302 cells, doubling the registers of drive 4. Trial B repaired hold to 5 ps and let the kit's hold cells in: 1,933
hold cells, 20,163.5 um2, but 226.15 mW on sign-off's power check, because the upsized and SLVT registers (+1.25 mW)
and a larger tree (+0.54 mW) took back the 1.43 mW that the hold cells gave.

The layout tool's own power recovery (trial C) changed no cell, so the closing stage got its own recovery
(``flow/recovery.tcl``): in rounds from the most slack down, every cell off the clock network with enough setup slack
steps up one threshold voltage and every register of drive 2 to 4 goes to drive 1, and each round takes back its
changes on any path that it left under the margin. Trial D swept each chain through its strip once for each band of
8 ps of arrival, which brought the links to 65.0 mm, but a chain then ended wherever its last band ended, up to 180 um
from its ``scan_out`` pin, and those 37 fF nets again drove the tree stage's repair to 5,605 upsized cells. Trial E
ends every chain beside its pins (an even number of sweeps) and repairs slew right after the stitching: the tree
stage then resized 57 cells, the recovery moved 31,000 cells, and sign-off's power came to 223.03 mW (hold cells
-1.42, logic -0.98, setup repair -0.54 and registers -0.25 mW against run H, clock tree +0.47 mW).

A tree in LVT (trial F) took the insertion delay to 366.6 ps against the 380 ps limit, and LVT leaves under an SLVT
tree (trial G) cost 10 ps of setup at the slow corner, so the tree stays in SLVT. The rest had to come from the
logic: synthesis with the kit's small drive strengths (trials S and S2) gave 110,647 cells and 27,832.6 um2 against
116,911 and 30,053.7, and trial S2 came to 18,155.4 um2 and 218.99 mW, the logic's power falling from 19.38 to
14.85 mW. Trials A, S and S2 each left one router violation, a short on M2 at y = 131.976 um, against the M2 keep-out
over the room for the row clamp. The keep-out started 0.054 um below the top of a row that the placement may fill, so
the cell under its edge could not reach its pin. The room now starts on a row edge. No other cell of the small drive
strengths or hold cells had a router violation in any trial, so the exclusion list keeps out only the registers that
have no scan twin and the one with asynchronous set and reset.

The macro clock lead was not taken. On trial B the macros' clocks arrive at 261.8 to 286.3 ps at SS among registers
at 258.1 to 284.1 ps, their input setup slack is 91 to 189 ps and their read paths' 24 to 313 ps (the sums macros'
are the tightest), and 297 hold cells (17.9 um2, 0.05 mW) remain at their inputs. A lead could take away at most
those cells, while each picosecond of it comes off the skew that the ECO relies on.

Run I
-----

Run I is trial S2 with the room starting on a row edge, the closing stage's setup repair aiming at 7 ps before the
recovery, and a trim stage on the routed database. Routing the nets of the recovered cells again took the worst path
from +7.08 ps to +2.95 ps in the flow's timing, and the trim took 153 cells on the paths under 7 ps to faster
threshold voltages of the same cells (+7.04 ps), with no wire changed. Two faults came out of the first tries and are
mended in the flow: the recovery had stepped a hold cell on two macro inputs from SLVT to RVT, whose net then reached
326 ps of slew against 320 ps in sign-off's check, so the recovery now takes back its changes at the drivers of nets
over a slew or capacitance limit; and the layout tool's own swap of threshold voltages, used by the first trim, also
changed ``AOI22xp5`` to ``AOI22xp33``, whose pins differ, and left one net open. The trim now steps the threshold
voltage of the same cell only; the kit's LEFs give the same pin shapes for every threshold voltage of all 212 cells.

``make census`` on run I's final DEF (commit ``1cb2b7f``):

.. code-block:: text

    placed cells 122518, standard-cell area 18105.2 um2

    kind                               cells  area um2  share
    logic                              85207    8602.6  47.5%
    register                           22789    8357.2  46.2%
    setup repair buffer                 8924     623.4   3.4%
    clock tree buffer                   1213     196.5   1.1%
    hold cell                           2114     137.6   0.8%
    setup repair remap                  1506     127.4   0.7%
    port buffer                          591      35.2   0.2%

    hold cells by class (every stage): scan QN to SI 275, register to register 1,472, macro data inputs 363, ports 4
    threshold voltage: LVT 18.2%, RVT 67.6%, SLVT 14.2%

No lockup latch is used: the scan links that still missed hold after the bands took 275 hold cells (16.2 um2).

Sign-off of run I
-----------------

``signoff run signoff/spce.toml -j 8 --record`` at commit ``1cb2b7f`` (``runs/signoff.csv`` renewed for ``spce``):

.. code-block:: text

    figures: ... synth_cells=1.1062e+05 ... cell_area_um2=18105 wire_length_um=8.1781e+05 power_mw=217.73
             period_ns=0.68 setup_slack_ns=0.010478 hold_slack_ns=0.004675 ...
    SIGNOFF PASS spce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run H
     - run I
   * - power on the workload (mW)
     - 225.8
     - 217.73
   * - of which logic, registers, clock tree, hold cells (census)
     - 20.36, 35.40, 13.61, 1.58
     - 14.70, 34.55, 13.37, 0.17
   * - leakage (mW)
     - 4.96
     - 4.38
   * - standard-cell area (um2)
     - 20,851.7
     - 18,105.2
   * - placed cells
     - 135,316
     - 122,518
   * - setup in func at SS, TT, FF (ps)
     - +10.4, +116.9, +154.9
     - +10.5, +109.7, +158.2
   * - setup in shift at SS (ps)
     - +334.1
     - +395.0
   * - hold at SS, TT, FF (ps)
     - +25.7, +15.5, +9.9
     - +19.2, +11.1, +4.7
   * - IR drop, VDD and VSS
     - 1.39%, 1.67%
     - 1.61%, 1.31%
   * - clock skew, port-register skew, clock slew (ps)
     - 26.7, 18.5, 31.3
     - 28.9, 19.8, 33.5

The flow's last figures were +7.04 ps of setup at SS and +4.90 ps of hold at FF, so sign-off came out 3.4 ps
better in setup and 0.2 ps worse in hold, inside the 3.8 ps that the hold margin allows for. Hold at FF is the
margin's 5 ps less that gap; it is what the smaller repair margin was meant to leave.

Not run or still open at this commit: the revision's whole sign-off run, ``make check-views`` and ``make views`` of
run I, and the clean ``make signoff`` of the release. ``make equivalence-eco`` ended undecided on run I (exit 2
after its 30-minute budget, no relation found between the registers, most hint stages unused), so the revision's
equivalence is open. Every other own check of both revisions passed on run I and failed on its bad case:
``check-floorplan`` (one open item, the start utilization), ``check-clock-trial``, ``check-layout``,
``check-clock``, ``scan-sim``, ``reset-sim``, ``gate-sim`` (24 of 24), ``make equivalence`` (EQUIVALENT),
``check-eco``, ``check-layout-eco``, ``check-clock-eco``, ``scan-sim-eco``, ``reset-sim-eco``, ``gate-sim-eco``
(24 of 24) and ``clamp-mutants``.
