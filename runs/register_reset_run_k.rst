Register file repair and its layout (runs J and K)
==================================================

The core side of the register file acted on a request that was still high while the core was in reset. In the cycle
after the reset took effect it took the request again and wrote zero and the error flag into its answer, while the APB
side's synchronizer still showed the old acknowledge, so the APB side could capture an answer that changed at its edge.
A ``LAMBDA`` write that was pending when the reset took effect was written into the table in the reset's first cycle,
although the access then completed with ``apb_pslverr``. The core side now takes no request, performs none and holds
its answer while the core is in reset, in both revisions (commit ``12a6663``). The layout was then made again.

The bench
---------

``tb/spce_regs_reset_tb.sv`` (``make regs-reset-sim``, ``regs-reset-sim-eco``) cuts 88,434 accesses a sweep with a core
reset, at 34 phases of ``pclk`` against ``clk``:

.. list-table::
   :header-rows: 1

   * - register file
     - faults
     - answer changed while the APB side could take it
     - lambda entry written inside the reset
   * - before the repair (commit ``c58add4``), base and revision
     - 54,740
     - 51,000
     - 1,292
   * - after it, base and revision
     - 0
     - 0
     - 0

After the repair the reset table's boundary is exact at every phase. An access completes with ``apb_pslverr`` exactly
when ``rst_n`` is low at the ``pclk`` edge three periods before the edge at which ``apb_pready`` is sampled high
(29.990 ns of lead gave no error, 30.010 ns gave it). Before it, the boundary moved with the phase between 12.05 and
12.71 ns.

Run J: the repaired RTL through release 1.3's flow
--------------------------------------------------

Synthesis of the repaired RTL gave 111,395 cells against run I's 110,647, although only a few gates of the register
file changed. The layout, unchanged from run I, met the flow's margins (setup +7.0 ps at SS, hold +5.1 ps at FF, no
router violation), and the revision passed all its own checks, ``make equivalence-eco`` included. Sign-off's power,
from runs of its power check alone, missed both goals:

.. code-block:: text

    spce      power_mw=219.23  (goal 219.0)   setup_slack_ns=0.0121   hold_slack_ns=0.005041
    spce_eco  power_mw=219.12  (goal 218.7)   setup_slack_ns=0.013069 hold_slack_ns=0.005041

Run I was rebuilt from its commit to compare the two stage by stage. The difference is in the registers and the clock
tree. In run J the setup repair behind the tree resized 78,705 cells (56,532 of them to another threshold voltage),
because its first sizing pass took the worst slack from -53.2 to -85.5 ps and the repair then worked through most of
the design. Run I's repair at the same stage resized 463. Registers at SLVT and drive 4 stayed after the recovery, and
the tree came out larger:

.. list-table::
   :header-rows: 1

   * - final layout
     - ``SDFHx1`` SLVT
     - ``SDFHx2`` SLVT
     - ``SDFHx4`` SLVT
     - ``BUFx6f`` in the tree
     - ``BUFx16f`` in the tree
   * - run I (rebuilt)
     - 1,017
     - 553
     - 404
     - 1,023
     - 63
   * - run J
     - 1,608
     - 646
     - 644
     - 1,117
     - 109
   * - run K
     - 618
     - 400
     - 501
     - 873
     - 51

A register's clock pin costs most of its power, and more at SLVT and at larger drives. From sign-off's table of
instances on run J, per register: ``SDFHx1`` 1.36 uW at RVT, 1.67 at LVT and 2.10 at SLVT, ``SDFHx2`` SLVT 2.41 and
``SDFHx4`` SLVT 4.03 uW. A ``BUFx6f`` of the tree takes 8.9 uW and a ``BUFx16f`` 21.5 uW.

Trials
------

Each trial is a whole layout from synthesis at 8 threads, and its power is sign-off's power check alone on it (for the
revision, after the ECO stages).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power, base
     - power, revision
     - setup at SS
   * - run J
     - none
     - 219.23 mW
     - 219.12 mW
     - +12.1 ps
   * - revision repair
     - the revision's threshold swaps only under the closing margin (7 ps), not under 10 ps (223 cells swapped, not
       2,124)
     -
     - 218.89 mW
     - +10.8 ps
   * - a
     - recovery down to 7 ps, not 10
     - 219.34 mW
     -
     -
   * - b
     - a, and registers of drive 3 and 4 recovered through drive 2
     - 219.29 mW
     -
     -
   * - c
     - repair behind the tree only by steps that change a few cells
     - 218.99 mW
     -
     -
   * - e1
     - power priced at 0.5% of area for 1% of power
     - 219.48 mW
     -
     - +9.5 ps
   * - e2
     - power priced at 1% of area for 1% of power, registers placed along their clock leaves
     - 217.62 mW
     - 217.26 mW
     - +8.5 ps
   * - e3
     - e2, with the closing stage's setup margin at 9 ps
     - 217.80 mW
     - 217.42 mW
     - +8.3 ps

Recovering to a lower margin (a, b) and a gentler repair behind the tree (c) moved power by 0.3 mW or less. Pricing
power in the layout tool's repairs at 1% of area for each 1% of power also has placement line registers up along the
leaves of their clocks. That took 244 leaf buffers and 1,381 SLVT registers out of run J. The lower price of e1 has no
such placement and gained nothing. A higher setup margin (e3) cost power and did not raise sign-off's setup slack,
whose worst path reads 0.7 ps worse at sign-off than in the flow there. Run K takes e2's setting and the revision's
narrower repair. Setup at SS in ``func`` is then +8.5 ps, under the +10 ps that release 1.3 aimed at. Only the
constraints' own uncertainty and a zero slack are limits.

Run K
-----

Run K is commit ``3544f5a``. Its layout came out as trial e2's (the final DEFs are the same file). From the layout
checks and the census (``make census`` with sign-off's table of instances):

.. code-block:: text

    placed cells 123192, standard-cell area 18137.1 um2

    kind                               cells  area um2  share  power mW  leak mW
    logic                              85842    8647.6  47.7%     14.50    0.460
    register                           22789    8370.4  46.2%     34.85    0.522
    setup repair buffer                 9535     648.7   3.6%      2.87    0.125
    clock tree buffer                   1315     195.3   1.1%     13.01    0.188
    hold cell                           1749     113.0   0.6%      0.13    0.001
    macro                                 23       0.0   0.0%     94.31    2.965

Hold cells by class: 1,132 register to register in ``func``, 373 on scan links, 236 at macro inputs and 8 at ports.
SLVT is 12.2% of the cells. The flow's last figures are setup +7.05 ps at SS and hold +6.5 ps at FF, with no router
violation, and the revision adds 191 cells (187 in the ECO stage and 4 repair buffers).

Each revision's whole sign-off run with ``--record`` at commit ``3544f5a`` renewed its rows of ``signoff.csv``:

.. code-block:: text

    SIGNOFF PASS spce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - power on the workload (goal)
     - 217.62 mW (219.0)
     - 217.26 mW (218.7)
   * - standard-cell area (goal)
     - 18,137.1 um2 (20,220)
     - 18,171.4 um2 (20,260)
   * - sign-off's groups: sequential, clock, combinational, SRAMs (leakage, within them)
     - 34.85, 13.18, 17.78, 151.81 (4.30) mW
     - 34.67, 13.15, 17.63, 151.81 (4.31) mW
   * - setup in ``func`` at SS, TT, FF; ``shift`` at SS
     - +8.5, +108.6, +152.7; +393.5 ps
     - +8.5, +109.5, +152.4; +391.0 ps
   * - hold at FF, TT, SS
     - +6.4, +12.4, +20.3 ps
     - +6.4, +12.4, +20.3 ps
   * - IR drop, VDD and VSS
     - 1.58% and 1.38%
     - 1.53% and 1.37%
   * - clock skew, port-register skew of ``clk``, clock slew
     - 32.6, 16.4, 33.2 ps
     - 32.7, 16.4, 35.6 ps
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - ECO
     -
     - 191 added, 10 moved, 398 resized (goals 200 and 600)

Every own check passes on run K and its revision, each failing on its bad case where it has one: ``check-floorplan``
(one item open, the start utilization in ``signoff/pending``), ``check-clock-trial``, ``check-layout``,
``check-clock``, ``scan-sim``, ``reset-sim``, ``gate-sim`` (24 of 24), ``regs-reset-sim``, ``equivalence``
(EQUIVALENT), ``check-eco``, ``check-layout-eco``, ``check-clock-eco``, ``scan-sim-eco``, ``reset-sim-eco``,
``gate-sim-eco`` (24 of 24), ``regs-reset-sim-eco``, ``clamp-mutants``, ``equivalence-eco`` (EQUIVALENT),
``check-views`` (0 of 2,380 arcs over the bar) and ``check-views-eco`` (0 of 2,436). Sign-off's DRC on the second
draw of windows (seed 7, 108 of 540) passes on both revisions. The clean ``make signoff`` of the commit was not run.
