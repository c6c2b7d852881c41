Design review
=============

The plan was reviewed against the requirements before design work began, a second time later, and again for the lane
array change, for the row-clamping revision and for release 1.1. Each row gives the failing case that was shown, its
severity, the fix now in the specification and what covers it. Test names are runs of the testbench (``+test=NAME``),
described in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A 4-entry result queue, with a group waiting for room for all four results, lets group g+1 start only when group
       g's last result has left, near cycle 168, which is 42 cycles a job. Counting only the entries present loses a
       result when ``res_ready`` falls at cycle 129.
     - 8-entry result queue. A group reserves four places when it starts and each place is returned at its result's
       handshake.
     - ``workload`` (cycles per job), ``stalls`` (long ``res_ready`` stalls, no result lost)
   * - R2
     - high
     - A window half opened only when full or flagged deadlocks an upstream that sends one window and waits for its job.
     - A half also closes when the next job waits for a completely written window in it and the other half is free.
     - ``single``
   * - R3
     - high
     - Two 84 um source macros stacked need 168 um plus halos in a core near 170 um tall, and the north row and west band
       together need about 244 um of a 238 um width.
     - Source macros side by side or turned, clear of the southwest corner, halos on every macro, checked at the outline
       of the first synthesis.
     - floorplan and placement at the real outline, with the floorplan check
   * - R4
     - high
     - A 12-bit signed window row reaches only 2047, so row 4300 of a 4320-line picture reads as 204 and is never clamped.
     - 14-bit signed window row, 13-bit vector difference components, 13-bit picture height.
     - the job word's layout; the revision's ``clamp`` run, at 1080, 2160 and 4320 lines with window rows above 2047
   * - R5
     - medium
     - With fewer than 8 lanes a pass needs two rounds and a fixed pass-2 slot at cycle 64 is missed. A ninth lane idles.
     - The scheduler spreads a pass over ``ceil(8 / LANES)`` rounds and starts pass 2 at ``64·ROUNDS`` cycles, once pass 1
       has resolved. 8 lanes planned.
     - cell count at 8 lanes (116,786) and at 4 (93,279); RTL linted at 4, 8 and 9 lanes; datapath unit bench at 4, 8 and 9
   * - R6
     - medium
     - The first latency table had no pipeline stages, leaving 3 cycles of margin where 8 were claimed.
     - Timeline rebuilt from stage counts, with a cost unit budget of 16 cycles and the winner by cycle 61 of 64.
     - assertion in the selector that every pass-1 winner is registered within 64 cycles of acceptance, checked in every
       run; placed timing of the cost unit
   * - R7
     - medium
     - An integer-position accumulator fed straight from the window took four of the eight samples a cycle, and its
       source stream differed from the lanes'.
     - An integer lane with the lanes' output buffer and accumulator, in step with the lanes, on the same source stream.
     - ``integer``
   * - R8
     - medium
     - A core reset shorter than a ``pclk`` period during an APB write leaves ``apb_pready`` low for ever.
     - A request high when the core leaves reset gets an error acknowledge. ``rst_n`` lasts at least three ``pclk``
       periods so the APB side sees every core reset.
     - ``reset_xfer``
   * - R9
     - medium
     - With ``scan_en`` fixed in the flow's constraints, chain hops between gated and ungated leaves get no hold repair
       and miss by about 40 ps at FF.
     - The flow's constraints leave ``scan_en`` free. The sign-off constraints fix it by mode.
     - sign-off timing in ``shift`` at FF; ``make scan-sim``, a shift through every chain of the final netlist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The source half release rule fails under both readings. Freed at acceptance of the last job, the half is
       overwritten by the next CTU before that job's pass 2. Freed at the end of its pass 2, a job of the CTU after next,
       presented meanwhile, finds the half full and is scored against the old CTU.
     - Accepting a last-job flag bars further jobs from the half. The half takes the next CTU only after that job's
       pass-2 source read, and takes jobs again only once that CTU is complete.
     - ``ctu_small`` (CTUs of one job, the next CTU's jobs presented early)
   * - S2
     - high
     - In the row-clamping revision, a window that starts below the picture (row 1072, vector +20, window rows 1088 to
       1104 of a 1080-line picture) has no valid row to clamp to, and the valid-row count is −8.
     - The reference cache sends such a window with the last picture row as its row 0, and the valid-row count is at
       least 1.
     - the revision's ``clamp`` run, with height 1080 and ``window_row`` 1088
   * - S3
     - high
     - Port delays counted from the ``clk`` pin with no outside latency leave ``ref_ready`` 320 ps after the pin, which a
       register at 380 ps of insertion misses. Counted from the registers' mean arrival, the block passes but hands the
       chip a latency it must match.
     - Port budgets count from the mean clock arrival at the registers, as sign-off counts them. The chip balances its
       tree against the block's clock-pin insertion delay, which the block hands over for each corner (mean, earliest
       and latest sink) in the integration notes and in its timing model.
     - sign-off's ``clocks`` and ``sdc`` checks; ``make check-clock`` (insertion at every corner and mode); the
       integration notes' insertion table
   * - S4
     - high
     - An APB write to a distortion coefficient between a job's pass-1 and pass-2 costs compares costs under two
       settings. An APB lambda access and a job's lambda read can meet in the single-port macro with no priority.
     - Coefficient and SSIM constant writes take effect at the cost unit only between groups. The job's lambda read has
       priority and the APB access is performed in the next cycle.
     - ``apb`` (every result equals the old or the new setting's, switching once)

Lane array change
-----------------

The first synthesis found a lane four times the planned size, because each lane had its own eight horizontal and eight
vertical filters. The lane array was changed to three shared H banks and four vertical filters a lane (specification,
section Lanes), and the change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - With ``LANES`` from 4 to 7 a pass takes two rounds, so pass 1 of a job resolves 77 cycles after acceptance, past the
       64 that the requirements fix. No pipeline change can bring it under 64.
     - None in the design. Only 8 and 9 lanes meet the bound; 4 to 7 lanes are built for the size estimate only, and
       the specification says so.
     - the R6 assertion, which holds for 8 lanes; 4 lanes elaborated and synthesized
   * - L2
     - medium
     - The job sums and weights of a round are replaced at T+28 by the next round's, while the right half of the
       round is still being accumulated and ``sum_ps`` is formed at its end.
     - Each accumulator takes its weights and sums at its first output cycle and holds them for the round.
     - ``stalls`` and ``workload``, in which every round of a group has other sums
   * - L3
     - medium
     - A lane's output and accumulation run into the next round, so a clock gate that follows only the current round's
       lane enable stops a candidate half way.
     - The gate enable of a lane covers every round in flight in which it scores.
     - 4-lane unit runs with empty slots after full ones
   * - L4
     - medium
     - The bank text gave only the phase, so candidates (−2, 0) and (2, 0) would get the same horizontal samples.
     - A horizontal filter has nine column slots, and ``nx`` chooses which eight carry taps, as ``ny`` does vertically.
     - ``workload``, in which both win
   * - L5
     - low
     - With ``LANES = 9`` the ninth lane idles in every round.
     - None. The range 4 to 9 is the requirements', and 8 lanes are planned.
     - 9 lanes elaborated

Row-clamping revision
---------------------

The row-clamping revision was reviewed against the requirements, the plan and the documents as built, together with
two decisions taken after the first full pass: port budgets counted from the mean clock arrival, and the planned size
corrected to the trial synthesis. Nothing was shown against the two decisions. The findings on the revision:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - With the four valid-row counts in the window address generator, ``window_row`` comes from the west edge at least
       230 um away and ``HEIGHT`` from the register file about 200 um away. Some 32 new long nets then need repeaters,
       and the change comes to about 193 to 221 cells before any repair, against 200 added.
     - The count is formed in job control, from ``job_data[63:50]`` and ``HEIGHT`` in the cycle of the transfer, and
       kept in a 4-bit register of the job's slot. The window address generator reads the slot's register and stops its
       line and row counters there, so the bank address path gains nothing. The subtraction gets three cycles, which
       the port protocol gives (interface document, section Row clamping). The bill, counted from the routed
       positions for each of three designs, came to 197 cells with the repair's buffers.
     - the ECO's ``cells_added`` goal; the bill in the run record "Row-clamping ECO"
   * - E2
     - high
     - The base tree reaches its sinks at 246.9 to 302.9 ps at SS, 56.0 ps of skew against 60, and met that only by
       resizing 12 late leaves, which a frozen tree forbids. 33 to 47 new flops (20 to 28 fF) on late leaves near the
       clamp move those leaves 10 to 25 ps later and fail skew.
     - The closure before the ECO placed each clock gate at its registers, which took skew to 43.1 ps. New flops join
       ungated leaves whose registers the routed tree reaches within 20 ps before the mean, at most two a leaf.
     - ``make check-clock-eco`` at every corner and mode: 43.1 ps at SS and 44.0 ps at FF
   * - E3
     - medium
     - Sign-off's ``frozen`` check compares the clock tree's cells, places and sinks, so the first new flop on an
       existing leaf fails ``clock_tree``. Leaving ``clock_tree`` out leaves the tree's freeze unchecked, and
       ``placement`` cannot be kept with 600 moves, so the macros' freeze would go unchecked too.
     - ``clock_tree`` stays in the ``[frozen]`` table with the new flops under ``except``, with the reason. An own check
       holds the macro places and the M8 and M9 grid to the base.
     - sign-off's ``frozen`` check on the ECO; ``make check-eco`` (macro places, the M8 and M9 grid, the clock tree's
       cells, and each new flop on a base leaf and in a chain)
   * - E4
     - medium
     - The limits of 200 cells added and 600 moved stand in the ECO's configuration, which the lock does not hold, so
       they could be changed and the lock would still pass.
     - None in the lock, which holds the limits that both revisions share. The ECO's goals stand in its own
       configuration (``signoff/spce_eco.toml``), at exactly 200 added and 600 moved, as the requirements give them.
     - the goals of ``signoff/spce_eco.toml`` in the revision's sign-off run: 197 added and 13 moved, SIGNOFF PASS
       (run record "Row-clamping ECO")

Release 1.1
-----------

Release 1.0 was reviewed as a block that chip integration is to accept, at the thin margins and against the budgets.
The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The placement regions are fences and named only registers, and the scan flops that replace them joined no group,
       so both regions held only fill (about 11,000 um2). Putting the 3,078 scan flops of the cost unit and selector
       back would fill the 70 um band to 5 to 10% and shut out the unit's logic.
     - A region holds its whole unit, found by query: registers, clock gates and the logic of their fan-in cones, a
       cell shared with another cone staying free. Each region is sized to its members at the core's density (east
       band 32.4 um, window address region 20 x 12.8 um with the room), the groups follow every step that adds cells,
       and hard blockages keep the room free through detailed placement (floorplan document, section Regions).
     - ``make check-floorplan`` and ``make check-layout`` (members inside, at least one, density, no base cell in the
       room), which run G's layout fails and run H passes; members and densities in the run record "Placement regions
       and run H"
   * - L2
     - high
     - The row-clamping bill was 197 of 200 on run G, and part of it follows the base: inverters reused on register
       outputs and repair buffers on the long nets. A new base can take it past 200, seen only at the revision's
       sign-off.
     - The change stage writes its bill from the routed positions (cells, base inverters taken, nets over 50 um) and
       stops above 200, and the repair stage stops when its buffers take the sum past 200. On run H the first count was
       213 (the register file 220 um from the job pins, and 12 buffers for base nets that the closing stage had left
       over the slew limit); with BUFx6f port buffers, slew repair in the closing stage and hold mended end by end it
       is 193.
     - the bill in the run record "Row-clamping ECO"; sign-off's ``goals`` on ``spce_eco``: 193 added, none moved
   * - L3
     - high
     - A filled east band moves the tree's earliest sinks and the lambda macro's branch; on an earlier netlist the
       lambda macro was the latest sink at 390.3 ps and the skew 53.4 ps. Judged only at placement, a clock miss shows
       after routing.
     - The layout is judged through a trial clock tree before routing: insertion, skew and the port registers' skew
       (``make check-clock-trial``), with the paths into and out of the band (``make report-paths``).
     - run H's trial tree: 264.6 to 297.3 ps and 32.7 ps of skew at SS, port registers 31.4 ps; routed, 32.8 ps at SS
       and 27.5 ps at FF (``make check-clock``)
   * - L4
     - medium
     - The timing models' outputs were 20 to 58 ps more optimistic than sign-off at SS, and ``res_ready`` (the result
       clock gate's enable) and an APB hold seemed so too; the comparison mixed two extractions and inferred arrivals.
     - The views are written on sign-off's own extraction, with the derates carried into the clock-to-output arcs, and
       every port is compared at SS and FF with sign-off's slack and reference arrivals; the bar is 10 ps or
       pessimistic.
     - ``make check-views`` and ``make check-views-eco``: on run H every port of both revisions within 1.3 ps of
       sign-off or pessimistic, apart from the revision's one-cycle timing of ``job_data[63:50]``; the table per port
       group in the integration notes
   * - L5
     - medium
     - Clock-gate checks change the testbench, which the revision's bench patch edits in 26 hunks, so a hunk can be
       refused or applied at the wrong place; a probe by RTL name fails the gate-level runs.
     - The bench checks each clock gate from outside, through names that the RTL and both netlists share, and the bench
       patch is made again and applied without fuzz.
     - ``make gate-sim`` and ``make gate-sim-eco``: the 12 runs of each revision's bench on its RTL and final netlist
       (24 of 24 pass on run H and its revision), failing on a netlist whose cost-unit gate is held open; sign-off's
       bench and gatesim on both revisions; the run record "Clock gate checks"

Release 1.2
-----------

Release 1.1 was reviewed as a revision that chip integration and the customer's software are to accept, with the
plan for release 1.2 worked through in ordinary traffic, at resets and writes in flight, and against the ECO's bill
and the clock period. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - With ``HEIGHT`` writable at any time, a write just before a transfer changes ``height_q`` one edge before the
       store samples the count through a 12-stage ripple, which as a multicycle path stores an unsettled value and in
       one cycle misses by about 1.2 ns.
     - ``HEIGHT`` takes a write two cycles after the core performs it, from a strobe pair of registers beside
       ``hold_valid``, and job control holds no job in those two cycles, so no job is transferred while the new value
       reaches the count. An assertion in job control checks that ``HEIGHT`` and the window row held still over the two
       edges before every transfer.
     - sign-off's timing with the one exception of ``eco/row_clamp.sdc`` (three cycles from the row and ``HEIGHT``
       registers into the ring's head, +383.7 ps at SS on the flow's extraction); the ``clamp_sweep`` run, which moves
       the write across job transfers one ``clk`` cycle at a time; ``make clamp-mutants``, whose copy without the hold
       fails
   * - M2
     - high
     - A register on the window row holds it one cycle after ``job_valid`` rises at the earliest, which leaves two
       cycles (1,340 ps) for a count that needs about 1.7 ns.
     - A job is held only once it has been at the port for a cycle with none held (``job_seen``), so it is transferred
       at the earliest in its fourth cycle at the port and the row register has held it for three cycles when the
       count is stored. The interface document states the change; sustained traffic keeps 32.08 cycles a job, and
       pass 1 still resolves within 64 cycles of the transfer.
     - the first job of ``clamp_sweep``, presented to an idle block, must be transferred in its fourth cycle and is
       checked under a clamping height; ``FIGURE cycles_per_job`` 32.08; the selector's 64-cycle assertion in every run
   * - M3
     - high
     - No base register holds ``job_data[63:50]``, so release 1.1's structure with 14 row registers comes to 207 cells
       before any buffer.
     - The bill was counted by the ECO stage on run H for each candidate before the patch was settled. Room came from a
       ring of four entries that turns at every round start in place of the slot store with its decode and read
       multiplexer (−18), from taking ``HEIGHT`` into the read data's last AND-OR cells (−8) and from scan links on
       the new registers' own clock leaves (no hold buffer, −7). The row registers stand beside the count, behind the
       port buffers, since at the pins each would need a hold buffer.
     - the bill in the run record "Row-clamping ECO": 181 (176 in the stage, 5 slew buffers); sign-off's ``goals`` and
       ``frozen`` on ``spce_eco`` with the 47 new registers in its list of changed instances
   * - M4
     - medium
     - When ``rst_n`` falls just before the APB side completes an access, the access completes without
       ``apb_pslverr`` while the reset clears the register, against the interface document's reset table.
     - The interface document states the boundary for every register that ``rst_n`` clears: the access completes
       with ``apb_pslverr`` exactly when ``rst_n`` is low at the ``pclk`` edge three periods before the one that
       completes it. The core side takes no request in reset and holds its answer, so that boundary is exact.
     - the ``reset_height`` run: each reset alone and both together, at their minimum lengths, starting in every
       ``clk`` cycle across writes of ``HEIGHT`` and ``C1``, failing unless ``rst_n`` clears a completed write both with
       and without ``apb_pslverr``, and a write or read in the first cycle after each reset
   * - M5
     - medium
     - A job transferred between a write's setup phase and ``apb_pready`` may use either height, so a bench that
       expects one fails at random, and one that skips those jobs never sees a count mixed from two heights.
     - The model scores each job under both heights, the bench accepts exactly one of the two results between the
       setup phase and ``apb_pready`` and only the old or the new outside it, and the generator keeps only jobs whose
       result under every mixed count differs from both.
     - the ``clamp_sweep`` run (4095 and 4096, which differ in all 13 bits); ``make clamp-mutants``, whose copy that
       loads bits 12 to 7 a cycle early fails on results that match neither height

Release 1.3
-----------

Release 1.2 was reviewed as a production block against the plan for release 1.3: its power and area recovered on the
same RTL and outline, in ordinary operation, in scan shift and at the fast corner, against the clock targets and the
ECO's bill. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - Sign-off's worst hold at the fast corner came out 0.1 to 3.8 ps under the flow's 10 ps repair margin on runs F to
       H, so a margin of 2 to 3 ps would leave -1 to -2 ps on a layout like run F's.
     - The kit's extraction rules hold one corner, and sign-off reads its one extraction at SS, TT and FF, as the
       closing stage does with its own. The repair margin is 5 ps: the largest gap seen (3.8 ps) and about 1 ps for
       the closing stage's routing.
     - sign-off's ``slack`` at FF in both modes on run I and its revision, against the flow's last figure (the run
       record "Release 1.3: power and area recovery")
   * - P2
     - high
     - A macro clock lead large enough to remove most of the macros' 50 ps input-hold fixes would take the skew to 75
       to 100 ps and eat the tree margin that the ECO relies on.
     - The macros stay on the register tree, balanced with the registers. At most 719 hold cells (54 um2) sat at
       macro inputs on run H and 297 on trial B, against the skew left under 60 ps, so no lead is taken. The clock
       check prints where the macros arrive among the registers, and every macro stays a sink of the skew check.
     - ``make check-clock-trial``, ``make check-clock`` and ``make check-clock-eco`` at SS and FF (the ``macro_clock``
       line); the census's count of hold cells at macro inputs
   * - P3
     - high
     - Some 900 leaf crossings on leaf-ordered chains with a lockup latch at each would cost about 197 um2 and a clock
       pin toggling in ``func``, and the chain tracer accepts only buffers and inverters between ``QN`` and ``SI``.
     - After the tree each chain takes whole leaves of its strip, in bands of 8 ps of fast-corner arrival from the
       latest down, swept up and down the strip and ending at its pins. A link inside one leaf has about 26 ps of
       hold slack at FF, so a crossing within a band needs no latch, and a hold cell closes one that still misses.
       No lockup latch is used.
     - the census of run I (hold cells on scan links), ``make scan-sim`` and ``make scan-sim-eco``, ``make check-eco``,
       shift hold at FF in sign-off, sign-off's ``structure``
   * - P4
     - medium
     - The revision adds about 35 um2 to the base, so a base just under 20,220 um2 leaves its revision 5 um2 under its
       own goal.
     - Run I's working targets are 20,180 um2 and 218.5 mW; the small drive strengths in synthesis took run I to
       18,105 um2.
     - sign-off's ``goals`` on ``spce`` and ``spce_eco``; ``cell_area_um2`` and ``power_mw`` in ``runs/signoff.csv``
   * - P5
     - medium
     - Pin-access faults show only in detailed routing, and a new exclusion list means a new synthesis, which the ECO
       reuses by name and structure.
     - The trials routed every small drive strength and hold cell with no router violation at their pins. Their one
       short came from the room's M2 keep-out, whose edge fell inside a row, and the room now starts on a row edge.
       The ECO stage counted 187 cells on run I's netlist (192 with the repair's buffers) before run I was accepted.
     - router DRC 0 and sign-off's ``routing`` on run I; the ECO stage's bill on run I
