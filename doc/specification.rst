Poerava-SPCE specification
==========================

Poerava-SPCE refines one integer motion vector per job to quarter-pel precision. A job names an 8x8 luma block of a
source CTU and comes with a 17x17 reference window from the reference cache. The engine scores 17 candidate offsets around
the integer vector with a perceptual cost (SSIM and an activity-weighted SSE, plus lambda times the vector bits) and returns
the best. The block runs at 1.47 GHz (680 ps) on ASAP7 and is implemented flat as one level, ``spce``.

What the ports and registers show is given in the interface document, which is part of this specification. This document
describes how the block is built: the schedule, the units and their timing, the memories, clocks and resets. The floorplan
is described in the floorplan document.

Throughput
----------

A round is 16 cycles in which every lane scores one candidate of one job, four samples a cycle. With 8 lanes, pass 1 of a
job (the integer position in the integer lane and eight half-pel candidates in the lanes) takes one round and pass 2 (eight
quarter-pel candidates) another, so a job costs 32 cycles. One 8K60 channel needs 7680 · 4320 · 60 / 64 = 31.1 M blocks a
second for each engine, which is 47.3 cycles a job at 1.47 GHz, so 8 lanes leave a margin of about 1.5.

The lane count is the parameter ``LANES``, from 4 to 9. A pass needs ``ROUNDS = ceil(8 / LANES)`` rounds, so 4 to 7 lanes
take 64 cycles a job, which misses 8K60, and a ninth lane idles. ``LANES = 8`` is the planned value.

Size
----

The requirements estimate the block at about 82,000 placed instances with 8 lanes and 54,000 with 4. Trial synthesis
gave 116,786 cells at 8 lanes and 93,279 at 4 (the run record "Synthesis with shared horizontal banks"). The banks, the cost unit and the
control do not scale with the lanes, so 4 lanes save only 23,500 cells, and they miss both 8K60 and the 64-cycle bound
on pass 1 (section Scheduling). The lane count therefore stays at 8, and the planned size is corrected to the trial
synthesis at 8 lanes, about 117,000 cells. Run F, the layout of the RTL freeze, has 116,911 synthesized cells and
132,575 placed cells in its sign-off run (the run record "Sign-off: run F, the first SIGNOFF PASS"), the difference being the cells that the layout
adds. That whole sign-off run took 1 h 20 min and at most 19.8 GB, so it fits the build machine although the block is
above the 110,000 synthesized cells up to which the requirements expect it to. The cell bar of the sign-off limits
stays at 164,000.

Scheduling
----------

Rounds are issued in groups of four job slots, A to D. With ``ROUNDS = 1`` the group is eight rounds, 128 cycles:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - work
     - A pass 1
     - B pass 1
     - C pass 1
     - D pass 1
     - A pass 2
     - B pass 2
     - C pass 2
     - D pass 2

In general slot ``k`` takes pass-1 rounds ``k·ROUNDS`` to ``k·ROUNDS + ROUNDS − 1`` and pass-2 rounds
``(k + 4)·ROUNDS`` onwards, so pass 2 starts ``64·ROUNDS`` cycles after the job was accepted. Within a pass, round ``u``
gives lane ``l`` the lane candidate ``u·LANES + l`` of that pass, when it exists. Lane candidates are numbered 0 to 7 within a pass
(candidate numbers 1 to 8 in pass 1 and 9 to 16 in pass 2), since the integer position has its own lane. The pass-1 winner is needed at the start of
pass 2 and is known 61 cycles after the last pass-1 round starts, which is in time for every ``LANES`` from 4 to 9.
The requirements also fix pass 1 to resolve within 64 cycles of acceptance, and only 8 and 9 lanes, with one round a
pass, meet that. With 4 to 7 lanes pass 1 resolves at cycle 77, so those counts serve only to estimate size.

A job is accepted in the first cycle of its first pass-1 round, and that cycle is the job's acceptance. A group starts when
a job can be accepted and four places of the result queue are free. The group reserves those four places, and each is
returned when its result leaves the block. Once started, a group runs all its rounds. A slot whose job cannot be accepted
in its round stays empty, and its rounds are empty rounds. With ``res_ready`` high, group ``g + 1`` starts at cycle 128 of
group ``g`` while three of group ``g``'s results are still in the pipeline, which is why the queue has eight places.

The lanes, accumulators, cost unit and selector form a pipeline of fixed latency without back-pressure. Every unit takes
its work from a round-start event and counts cycles from it.

Round timeline
--------------

Cycle ``T`` is the first cycle of a round. Times are in cycles after ``T``, and a signal "at ``T + n``" is held in a
register that is valid during cycle ``T + n``.

.. list-table::
   :header-rows: 1

   * - at
     - event
     - unit
   * - T
     - round start: job slot, pass, lane offsets and lane enables to the lanes and cost unit
     - job control
   * - T, T+3, ... T+15
     - window line ``k`` read from the eight banks of the job's half, at ``T + 3k``
     - window address generator
   * - T to T+7
     - source rows 0 to 7 of the block read, one a cycle
     - source buffer
   * - T to T+3
     - the four 4x4 sums words of the block read, and in pass 1 the lambda entry
     - source buffer, register file
   * - T+3 to T+18
     - window row ``t`` on the row broadcast at ``T + 3 + t``
     - reference buffer
   * - T+3 to T+10
     - source row ``k`` on the source broadcast at ``T + 3 + k``
     - source buffer
   * - T+12
     - the job's source sums and quadrant weights
     - source buffer
   * - T+35 to T+43
     - candidates leave the lanes through the hand-off chain, one a cycle, integer lane first
     - lanes
   * - T+45 to T+53
     - the candidates' distortion, SSIM and SSE leave the cost unit, one a cycle (the budget is T+59)
     - cost unit
   * - by T+61
     - the running best after the round's last candidate is registered
     - selector
   * - by T+62
     - pass-2 offsets of the job's slot available to job control
     - selector

The window line read at ``T + 3k`` is held in the read registers for three cycles, during which the row select passes its
rows ``3k``, ``3k + 1`` and ``3k + 2`` to the broadcast register in turn. Every lane scores the same job in a round, so the
row select is common and the broadcast carries one row of 16 samples (columns 0 to 15, 160 bits) rather than the whole
512-bit line.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - job control
     - ``spce_job_ctrl``
     - job acceptance, groups, rounds and slots, result credits
   * - window loader
     - ``spce_ref_buffer``, ``spce_window_addr``, ``spce_src_buffer``
     - reference fill into the 16 window macros, window line reads and row broadcast, source fill with the 4x4 sums and
       weights, source rows and sums for each round
   * - lanes
     - ``spce_lanes``, ``spce_hbank``, ``spce_lane``, ``spce_interp``, ``spce_int_lane``, ``spce_accum``
     - the shared horizontal stage, each lane's vertical stage and accumulators, the integer lane and the hand-off chain
   * - cost unit
     - ``spce_cost``, ``spce_recip``
     - SSIM through the pipelined reciprocal, the weighted SSE, the distortion
   * - selector
     - ``spce_select``
     - rate, cost, running best, pass-2 offsets, the result queue
   * - register file
     - ``spce_apb`` (``pclk``), ``spce_regs`` (``clk``)
     - APB slave, the handshake to the core, registers and the lambda table

Wrappers keep the kit's cells out of the units: ``spce_sram_128x64``, ``spce_sram_256x128``, ``spce_sram_256x64``,
``spce_sram_64x21``, ``spce_clock_gate``, ``spce_sync`` and ``spce_reset_sync``.

Lanes
~~~~~

The eight candidates of a round use only three horizontal offsets, and the candidate order fixes which lanes share one.
With 8 lanes, column group "minus" is lanes 0, 3 and 5, group "zero" is lanes 1 and 6, and group "plus" is lanes 2, 4 and
7 (pass 1: ``fx`` = −2, 0 and 2, pass 2: ``wx − 1``, ``wx`` and ``wx + 1``). The horizontal stage is therefore built once for
each group, as three H banks, rather than once in every lane. Each bank has eight horizontal filters, one for each block
column, which take one window row a cycle from the row broadcast and use the group's phase for the round.

A bank keeps the last nine rows of ``H`` for columns 0 to 3, and, through an eight-cycle delay, the same nine rows for
columns 4 to 7. Its active window is the left one during the first eight output cycles of a round and the right one
during the next eight. Each lane has four vertical filters with nine tap slots, fed from its group's active window. The
integer part ``ny`` only decides which eight slots carry the taps, and phase 0 puts a single tap of 64 on row ``j + 4``, so
every candidate uses the same data path and differs only in its coefficients. A lane forms four predictions a cycle, the
left half of rows 0 to 7 and then the right half, and these go straight to its accumulator.

With fewer than 8 lanes a lane's column group changes from round to round, so those lanes get a three-way bank select.
A ninth lane idles.

The integer lane takes row ``j + 4`` of the "zero" bank's active window, which holds ``16·W`` in pass 1, and forms
``(H + 8) >> 4``. It has no filters and feeds an accumulator like the lanes'. It scores only in the first round of
pass 1.

The source rows pass through a shared delay buffer in the lane array and are broadcast to every accumulator four samples a
cycle, in the same order as the predictions. Left rows 0 to 3 are quadrant 0, left rows 4 to 7 quadrant 2, right rows
0 to 3 quadrant 1 and right rows 4 to 7 quadrant 3. The accumulators form ``sum_p``, ``sum_pp``, ``sse`` and ``wsse``,
and ``sum_ps`` is formed at the end of the round as ``(sum_pp + sum_ss − sse) / 2``, which is exact, so the lanes need
squarers only. At the end of the round each lane loads its sums into its stage of the hand-off chain, which shifts
towards the cost unit one stage a cycle, so the cost unit receives one candidate a cycle without a nine-way mux.

Cost unit
~~~~~~~~~

The cost unit accepts one candidate a cycle and has a fixed latency of 10 cycles. It needs two squares a candidate,
``A²`` and ``(A − B)²``, since ``2·A·B = A² + B² − (A − B)²``, and it forms the job's ``B²`` with the same squarer in
an idle hand-off cycle before the round's first candidate. It takes ``sum_ps`` as ``(sum_pp + sum_ss − sse) / 2``, so the
lanes need not hand it over. Then come the SSIM terms, normalisation of the denominators, the reciprocal (a table and one
18x9 product for each ratio), the two ratio products, the SSIM product and the distortion. The weighted SSE term runs
beside the SSIM path and joins it at the end.

The constants ``c1``, ``c2``, ``k_sse`` and ``k_ssim`` are copied in the register file when a group starts, and each
stage of the cost unit takes the copy as the group's first round reaches it, so a group is scored under one setting
even while the previous group drains.

Selector
~~~~~~~~

The selector adds the rate to each candidate's distortion in one stage and compares the cost with the slot's running best
in the next. The compare and select of the 24-bit cost is one cycle and is never pipelined. The first candidate of a job
sets the best unconditionally. After the last candidate of pass 1, the winner's offset gives the pass-2 offsets. After the
last candidate of pass 2, the result enters the result queue. The rate depends only on the job and the offset, so it is
formed while the candidate is in the cost unit.

Register file
~~~~~~~~~~~~~

``spce_apb`` runs on ``pclk`` and holds the APB side of the handshake. ``spce_regs`` runs on ``clk`` and holds the
registers and the lambda macro. Request, address, write flag and data cross to ``clk`` with only the request
synchronized, since the others are held stable while it is high. The acknowledge, read data and error flag cross back in
the same way. The core side takes no request while it is in reset, and its read data and error flag then keep their
values, since the APB side may still be taking them. After reset it ignores a request until it has seen the request
low once, so a request that was high when the core left reset gets an error acknowledge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - window buffer
     - fakeram7_128x64
     - 16
     - 8 banks x 2 halves; word ``8s + k`` of every bank of a half holds line ``k`` of the window in slot ``s``, bank
       ``b`` holding line bits ``64b + 63`` to ``64b``
   * - source CTU
     - fakeram_256x128
     - 4
     - 2 halves x 2 macros; beat ``b`` of a CTU is word ``b mod 256`` of macro ``b div 256`` of its half
   * - source sums
     - fakeram_256x64
     - 2
     - one per half; word ``16·(row div 4) + (column div 4)`` holds the 4x4 block's sum in bits 13:0, sum of squares in
       bits 37:14 and weight in bits 42:38
   * - lambda
     - fakeram7_64x21
     - 1
     - word ``qp`` holds lambda

Reads of a window line use all 8 banks of one half, and the fill writes the other half, so no macro sees a read and a
write together. The source macros of a half are read only while the half is full or draining, and written only while it
fills. Each macro's read data is valid in the cycle after the read and is captured in a register there. The fakeram
models are typical-only, so every timing and power figure that involves them is an estimate. The kit ships no behavioural
model for fakeram7_128x64, so the project has its own.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - hold, setup uncertainty
   * - ``clk``
     - 680 ps
     - 5 ns
     - 8 ps, 20 ps
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 5 ns
     - 8 ps, 300 ps

Both clocks exist in both modes, each from its own port, and nothing muxes clocks. OCV is 5% early and late on cells and
nets, and 10% on the macros, which have a typical view only.

The port budgets, which the integration notes list, count from the mean clock arrival at the block's registers, as
sign-off counts them, and not from the ``clk`` or ``pclk`` pin. The chip balances its own tree against the block's
clock-pin insertion delay, so that its registers on each interface are clocked at the block's mean arrival. The block
hands over that insertion delay for each corner, as the mean, the earliest and the latest sink, in the integration
notes and in its timing model. Counted from the clock pin with no outside latency, every input with a zero minimum
delay would need a hold delay as long as the tree (about 260 ps at SS), which no integrator asks of a block.

Every flop has a synchronous reset or none, because no scan flop of the kit has an asynchronous one. Each reset port goes
through a two-flop ``spce_reset_sync`` in its own domain. Datapath registers have no reset, and every valid bit and state
register has one. The APB side also takes ``rst_n`` through a ``spce_reset_sync`` on ``pclk``, so that it sees the core
reset, which is why ``rst_n`` is specified at three ``pclk`` periods at least.

Clock gates are ASAP7 ICG cells behind ``spce_clock_gate``: one for each lane, the integer lane, each horizontal bank
and the source stream, one for the cost unit and one for each group of fill and read registers. Their test enable is ``scan_en``. Full scan has 16 chains stitched
by placement, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, and no chain ends on a synchronizer's first stage. The
flow's own constraints leave ``scan_en`` free, so that functional and shift paths are both timed and repaired, including
hold on chain hops between gated and ungated leaves. The sign-off constraints of ``func`` and ``shift`` set it by case
analysis.

Clock gates
~~~~~~~~~~~

A gate runs its clock only for the work of the registers behind it. There are 21 gates, each one cell named ``u_icg``
inside an ``spce_clock_gate`` instance, and each keeps its name, flattened, through synthesis and layout. Most of them
serve rounds. Such a gate may pass the clock edges from the first cycle ``T`` of a round that uses it up to its last
edge, the edge that begins cycle ``T + n`` and so loads a register "at ``T + n``" in the terms of the round timeline,
and it must pass no other edge. The fill gates and the result gate follow their ports.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - its clock runs for
     - last edge
   * - ``u_ref_buffer.u_fill_gate``
     - reference fill register
     - every cycle in which ``ref_ready`` is high
     - the edge that ends that cycle
   * - ``u_src_buffer.u_fill_gate``
     - source fill register
     - every cycle in which ``src_ready`` is high
     - the edge that ends that cycle
   * - ``u_ref_buffer.u_line_gate``
     - window line read registers
     - rounds with a job
     - ``T + 17``
   * - ``u_ref_buffer.u_row_gate``
     - row broadcast register
     - rounds with a job
     - ``T + 18``
   * - ``u_src_buffer.u_row_gate``
     - source row read register
     - rounds with a job
     - ``T + 9``
   * - ``u_src_buffer.u_srow_gate``
     - source broadcast register
     - rounds with a job
     - ``T + 10``
   * - ``u_lanes.g_bank[0].u_gate`` to ``g_bank[2]``
     - H banks of the column groups minus, zero and plus
     - rounds with a job
     - ``T + 30``
   * - ``u_lanes.u_source_gate``
     - source delay buffer of the lane array
     - rounds with a job
     - ``T + 30``
   * - ``u_lanes.g_lane[0].u_gate`` to ``g_lane[7]``
     - the lane's vertical filters, accumulators and hand-off stage
     - every round of a group
     - ``T + 43``
   * - ``u_lanes.u_int_gate``
     - integer lane, the head of the hand-off chain
     - every round of a group
     - ``T + 43``
   * - ``u_cost.u_gate``
     - cost unit
     - rounds with a job, and a core reset
     - ``T + 54``
   * - ``u_select.u_result_gate``
     - result output register
     - each result that moves from the queue to ``res_data``
     - the edge after which ``res_valid`` presents it

A round with a job is the job's pass-1 round, which starts in the cycle of its acceptance, or its pass-2 round 64 cycles
later. A group runs eight rounds, 16 cycles apart, from the acceptance of its first job, whether its slots hold jobs or
not. The hand-off chain shifts in each of these rounds, so the lanes and the integer lane are also clocked in empty
rounds.

The last edges follow from the round timeline. The last window line is read at ``T + 15`` and captured in the cycle
after, so the line read registers take their last edge at ``T + 17``, and the row broadcast register holds row 15 at
``T + 18``. Source row 7 is read at ``T + 7``, captured at ``T + 9`` and broadcast at ``T + 10``. In the lane array the
left half of output row ``j`` enters the accumulators at ``T + 15 + j`` and its right half at ``T + 23 + j``, each with
its source samples from the delay buffer, so the banks and the buffer stop after the right half of row 7 at ``T + 30``.
The lanes then hand their sums to the cost unit at ``T + 35`` to ``T + 43``. The cost unit's results leave at
``T + 45`` to ``T + 53``, and its gate passes one more edge after them.

A core reset ends every round. From the edge after the one at which the reset takes effect (the interface document,
section Resets), every gate except the cost unit's must be stopped, through the reset and after it, until a round, a
cycle with ready high or a result needs it again. The cost unit's gate runs while the domain is in reset, because the
unit's valid bits sit behind it and are cleared by the reset, and it must be stopped from the edge at which the domain
leaves reset.

For example, a group whose first job is accepted in cycle ``G`` and which gets no other job has its last round at
``G + 112``. Its line read registers stop after ``G + 81``, at the end of the pass-2 round, the cost unit after
``G + 118`` and the lanes after ``G + 155``. Once the result has been presented, only the gates of the fill registers
can still pass edges. They load in every cycle in which their port's ready is high, whether a beat comes or not, so that the port
reaches the gate only through the ready register, and they keep running while the block waits with a fill half open.

Verification
------------

The reference model is written from this specification and the interface document before the RTL. It is bit-exact and
gives every expected result of the testbench. The testbench is self-checking and drives every interface with random stalls.
Its runs and what each covers are listed in the test plan.

Row-clamping revision
---------------------

The base revision relies on the reference cache to pad pictures of 1080 lines. The customer's next cache drops that
padding, so a second revision adds row clamping after netlist freeze, as an ECO on the routed database. A 13-bit
``HEIGHT`` register (0x020) holds the picture height in lines, and a height of zero leaves the base behaviour. Each job
gets a valid-row count ``v = HEIGHT − window_row``, limited to the range 1 to 17, and window rows from ``v`` onwards are
read as row ``v − 1``. The block reads window rows 0 to 15, so the hardware keeps the last valid row ``L = v − 1``
saturated at 15.

A window that starts at or below the picture's last row has no row inside the picture. The reference cache then sends the
last picture row as the window's row 0, and the count of 1 makes every row a copy of it. For example, with a height of
1080, a block at row 1072 and a vertical integer vector of +20 has ``window_row = 1088`` and a count of 1.

Job control registers ``job_data[63:50]`` in every cycle beside the register file, where ``HEIGHT`` and the count
stand, and forms ``L`` from the register and ``HEIGHT``. The subtraction is a ripple of full adders, about 1.7 ns at the
slow corner, so it gets three cycles and no timing exception touches a port. The row register takes the port in every
cycle, and valid/ready keeps the word still while the job waits. A job is held only once it has been at the port for a
cycle with no job held, so the register has the job's row two edges before the transfer, and ``HEIGHT`` takes a written
value two cycles after the write while job control holds no job in those two cycles (the interface document, section
Row clamping). An assertion in job control checks that neither register changed in the two edges before a transfer.

``L`` goes into a ring of four 4-bit entries that turns at every round start. With one round a pass, a slot's pass-1
round and its pass-2 round are four round starts apart, so the entry that a job's pass-1 round writes at its start is
back at the head for its pass-2 round. A round that takes a job writes the head, and every other round takes the next
entry. The head is all that the window address generator reads, so no slot decode or read multiplexer is needed.

The window address generator reads the head from step 1 of each round on. Its line and row counters stop in the
step that reaches row ``L`` and stay stopped for the rest of the round, so every later step reads the same line address
and row select, and the line read that falls in a stopped round reads the same line again. A round with ``L = 0`` stops
at step 1 and selects row 0 in place of row 1. The bank address path is unchanged, and the stop logic sits on the
counters' own inputs. At a round start the counters load their start values whatever the head holds, so the head may
turn in that cycle.

The change is 181 cells, within the 200 that the requirements allow: 176 in the ECO stage and 5 buffers of its repair,
and eight cells of the read data path are replaced by wider ones under their own names. Its 47 new registers sit on
existing clock leaves and in existing scan chains. Macros, the clock tree and the power grid are unchanged. The ECO's
run record gives the bill, the timing before and after and the equivalence proof.
