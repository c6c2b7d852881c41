Test plan
=========

The top-level testbench is ``tb/spce_tb.sv`` (module ``spce_tb``). It was written from the interface document and the
specification, not from the RTL. It drives the four streams and the APB port of ``spce`` and compares every result with
the reference model's, which ``model/gen_cases.py`` writes into ``tests/cases/<case>/`` (see the README there). It also
checks the port rules of the interface document on every cycle. A run is chosen with ``+test=NAME`` and, where the run
draws random numbers, ``+seed=N``. It runs from the repository root and ends with ``BENCH PASS``, or with ``BENCH FAIL``
and an ``$error``. Sign-off adds ``+period_ns`` for ``clk``, and ``pclk`` always runs at 10 ns.

To build and run one test by hand::

    verilator --binary --timing --top-module spce_tb -Mdir build/tb/obj -o spce_tb \
        tb/spce_tb.sv rtl/*.sv tb/models/*.v
    build/tb/obj/spce_tb +test=stalls +seed=2 +period_ns=0.68

How the bench drives the block
------------------------------

Each stream has its own driver. It offers the next beat, window or job whenever it has one. Once valid is high it holds
it with the same data until the transfer, and before raising valid it skips the cycle with a set probability, which is
the stall figure in the table below. ``res_ready`` is drawn anew every cycle in the same way, and a run can also hold it
low for long stretches. The source and reference streams start right after reset. The job stream starts once the lambda
entries of the case's jobs and the four coefficient registers are written over APB, because the lambda table is
undefined after power-up.

The APB master drives and samples 1 ns after each ``pclk`` edge. Every access has a setup cycle and waits for
``apb_pready``. Every reg of the bench starts at a defined value, and nothing is judged before the reset has acted, so
the bench also runs from a random start state.

Resets follow the interface document, section Resets. Counting the first clock edge that sees the reset input low as
edge 1, a domain is in reset from edge 3 until the third edge that sees the input high. The bench expects the domain's
valid and ready outputs to be low at all of these edges, so no transfer can take place there. It ignores transfers at
edges 1 and 2, whose data the reset throws away, and counts transfers again from the fourth edge after the input
rises. After a core reset, every stream restarts from its first window, CTU and job, and the drivers keep offering
them through the reset, so a transfer is offered in the first cycle after the reset ends. An APB access that must come
in the first ``pclk`` cycle after a reset raises ``apb_psel`` right after the second edge that sees the reset input
high, so that its setup cycle ends at the edge at which the domain leaves reset. For a core reset, that edge is on
``pclk``, as the APB side sees ``rst_n``. Resets are always at their specified minimum lengths: 30 ns for ``rst_n`` and
20 ns for ``presetn``. The first reset of every run starts both together at time zero.

Checks
------

These checks run in every test.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - interface
     - check
     - rule
   * - result out
     - Each result equals the model's for the next job in order, and there is no result beyond the last job.
     - Results, Search
   * - result out
     - While ``res_valid`` is high and ``res_ready`` low, ``res_valid`` stays high and ``res_data`` keeps its value.
     - Results, stream rule
   * - job in
     - ``job_ready`` is never high in two cycles in a row, and no five jobs are accepted within 128 cycles.
     - Job acceptance
   * - job in
     - At no time are more than 8 jobs accepted whose results have not left.
     - Results (8 places)
   * - job in
     - ``job_ready`` stays low between a completed write of 0 to ``CTRL`` and the next write of 1.
     - Register changes and jobs
   * - source fill
     - ``src_ready`` is low in the cycle after each beat of the fourth row of a band of four rows.
     - Source buffer
   * - all streams
     - ``job_ready``, ``ref_ready``, ``src_ready`` and ``res_valid`` are low while the core is in reset.
     - Resets
   * - APB
     - ``apb_pready`` is low while the APB side is in reset and in the first access cycle, and rises within 40 cycles.
     - APB transfers, Resets
   * - APB
     - An access whose setup and first access cycle the APB side sees with the core in reset completes in its second
       access cycle with ``apb_pslverr``. A read with ``apb_pslverr`` returns zero.
     - APB transfers, Registers
   * - end of run
     - Every beat, window and job was taken. After 300 idle cycles there is no further result, ``STATUS`` reads idle
       with no result waiting and ``RESULTS`` equals the results seen since the last core reset.
     - Registers
   * - every run
     - A watchdog ends a run that goes past its time limit, and the run fails.
     -
   * - clock gates
     - Only in the gate runs (section Clock gates below): every gate passes only the clock edges that its rule allows.
     - specification, Clock gates

The selector holds an assertion that every pass-1 winner is registered within 64 cycles of the job's acceptance (design
review, R6). The simulator checks it in every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 9 44 35

   * - run
     - case
     - stimulus
     - covers
   * - ``workload``
     - workload
     - 512 jobs with no stalls. Fills never starve and ``res_ready`` stays high. Prints ``FIGURE cycles_per_job``, the
       cycles from the first job's handshake to the last result's, divided by the jobs, and fails above 34. Also prints
       ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``, the same two handshakes in ns, which bound the
       activity window for power.
     - requirements, Throughput and size (8K60 needs 47.3 cycles a job); R1; the activity for power
   * - ``stalls``
     - stalls
     - Random stalls of 20% to 70% on every stream, drawn from the seed, and three stretches of 200 to 700 cycles with
       ``res_ready`` low, which fill the result queue. Run with seeds 1 and 2. The case's last job drives the weighted
       SSE term of the distortion just past 2^28, so that only its top bit saturates the distortion.
     - R1 (no result lost, duplicated or changed, the queue holds while ``res_ready`` is low); stream rules; the
       distortion's saturation
   * - ``single``
     - single
     - The upstream sends one window, then its job, and waits for the result before it sends the next window.
     - R2 (early closing of a window half)
   * - ``integer``
     - integer
     - Light stalls. The integer position wins, ties with a quarter-pel neighbour, or loses by a cost of 1.
     - R7 (the integer lane); the tie rule
   * - ``edges``
     - edges
     - Light stalls. Extreme samples, the largest vector differences, lambda 0 and 2^21 − 1, ``C1`` and ``C2`` at 0.
     - zero denominators, the 16384 clamp, saturation of distortion, rate and cost
   * - ``apb``
     - regs
     - Reset values; field widths and ignored address bits 1:0; writes to ``ID``, ``STATUS`` and ``RESULTS`` and
       accesses to unmapped addresses, with ``apb_pslverr``. While jobs run: writes and reads of lambda entries that no
       job uses, reads of those that jobs use and of the registers. The four coefficient registers are then changed.
       The last job under the first setting is held back until the block is idle and released as soon as the first
       write starts, so that it starts a group of its own just before the write is performed, and the run fails if it
       is not accepted within 20 cycles. That job and every earlier one must give ``res.hex`` and every later one
       ``res_alt.hex``. Later, ``CTRL.job_enable`` is cleared with ``res_ready`` held low, ``STATUS`` must count the
       waiting results, and after the queue drains ``STATUS`` reads idle and ``RESULTS`` the results seen.
     - Registers; Register changes and jobs; design review S4
   * - ``reset_core``
     - reset
     - ``rst_n`` alone, four times: in the source fill after a write of ``K_SSE``, with the first jobs in the pipeline,
       with results held in the queue, and at a random point of the stream. Each time, the streams restart, and
       ``K_SSE``, ``RESULTS`` and ``CTRL`` are read, the first in the first ``pclk`` cycle after the reset, and must
       show their reset values. The last pass runs the whole case. Run with seeds 1 and 2, which place the resets
       differently.
     - Resets (``rst_n`` alone, in mid-traffic, transfers in the first cycle after it, what it clears)
   * - ``reset_apb``
     - reset
     - ``presetn`` alone while jobs run, falling inside APB writes of a lambda entry and reads of ``K_SSE`` at random
       points, and also between accesses. Each time, an access in the first ``pclk`` cycle after the reset reads back
       the entry, which must hold the old or the new value, and the new one if the write completed. The run fails if
       no reset fell inside an access. Every result must still be right and the registers unchanged.
     - Resets (``presetn`` alone, keeps everything in the core); Transfers between the clocks (APB reset during an
       access)
   * - ``reset_xfer``
     - single
     - A ``rst_n`` pulse starts in each ``clk`` cycle from 16 cycles before an APB write of a lambda entry to 2 cycles
       after its end, and every 8 cycles from 48 to 16 cycles before it, and again for a read. Both resets together
       start every 7 cycles from 48 cycles before the access to its end. After each, the entry is read in the first
       ``pclk`` cycle after the resets. A write that completed without ``apb_pslverr`` must be performed, any other
       write may or may not be, and a read must return the entry or, with ``apb_pslverr``, zero. The run fails unless
       it sees writes performed without error, performed with an error, not performed, and dropped by ``presetn``, and
       reads with and without an error and dropped. Finally both resets together in mid-traffic, and the whole case.
     - R8; Transfers between the clocks (every row of the table); resets together
   * - ``ctu_small``
     - stalls
     - No stalls, so the jobs of the next CTU are offered while the last job of the previous CTU is still in pass 2. The
       middle CTU has a single job.
     - Source buffer (release by the last-job flag); design review S1

Not covered
-----------

The bench runs at the planned ``LANES = 8`` only, because sign-off runs it without parameter overrides. The other
lane counts are only elaborated. A job accepted in the same cycle as an APB write to its own lambda entry is never set
up on purpose, since the bench writes only entries that no running job uses. A lambda access meeting a job's lambda read
in the same cycle happens by chance and is not forced. The scan ports stay low, and scan shift is simulated separately.
Sign-off's own runs of the bench, its mutant check among them, leave the clock-gate checks out, so a change that only
keeps a gate open passes them and is caught by the gate runs alone.

Row-clamping revision
---------------------

The revision's bench, model and generator are the base's with the patches of ``eco/`` applied, in the copy that
``make eco-source`` builds, and its sign-off design description is ``eco/design.json``. Every run carries
``+cases=`` with the copy's case folder. The model takes a ``HEIGHT`` for each job from the case file ``height.hex``
and clamps each job's window at its last valid row. The bench keeps sign-off's 12 runs by playing two tests in one run
where a run has room: ``+test=integer,edges``, ``+test=single,ctu_small`` and ``+test=reset_xfer,reset_height`` each
play their cases one after the other, and the freed runs are ``+test=clamp`` and ``+test=clamp_sweep``.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``clamp``
     - 60 jobs over two CTUs at heights 0, 1080, 2160, 4320, 8191 and 45, then 0 again, with window rows above 2047
       (review finding R4), windows that end exactly on the last row and one row further, and the window that starts
       below the picture (review finding S2: height 1080, ``window_row`` 1088, every row a copy of row 0). Every last
       valid row from 0 to 15 occurs, and the generator checks that each job's result changes if its row is off by
       one. Each ``HEIGHT`` change is written while the next job is held back and earlier jobs still run, so jobs in
       flight keep their height. The APB reset and the core reset each come alone with clamped jobs in flight, with
       ``HEIGHT`` read in the first cycle after each; the case then replays from job 0.
   * - ``clamp_sweep``
     - 64 jobs streamed without a pause while ``HEIGHT`` is written between 4095 and 4096, which differ in all 13 bits,
       about 77 times. Each write starts at an offset that is not covered yet, so that every ``clk`` offset of a round
       start from 2 cycles before the write's setup phase to 89 after it is covered at least twice. The model scores
       each job under both heights, and the generator keeps only jobs whose two results differ and whose result under
       any count mixed from the two heights' bits differs from both. A job transferred before the setup phase must give
       the old result, one transferred after ``apb_pready`` the new one, and one in between exactly one of the two. No
       job of a write may take the old height after one took the new, and at least one waiting job must be held back
       by a write. The first job arrives at an idle block and must be transferred in its fourth cycle at the port
       (review finding M2), with its result checked under a clamping height.
   * - ``reset_height``
     - ``rst_n`` alone, ``presetn`` alone and both together, at their minimum lengths, starting in every ``clk`` cycle
       from 16 before the end of a write of ``HEIGHT`` to 2 after it, and the same for a write of ``C1``, with
       ``apb_pslverr`` and the read-back judged by the interface document's reset table. After each reset ``HEIGHT`` is
       read or written in the first ``pclk`` cycle. The run fails unless ``rst_n`` alone clears a completed write both
       with and without ``apb_pslverr`` (review finding M4).
   * - ``workload``
     - ``HEIGHT`` written to 0 and read back, so the sustained workload gives the base results bit for bit
   * - ``apb``
     - ``HEIGHT`` reset value 0, a write of all ones reading back 0x1FFF, bits 31:13 zero; the probes of unmapped
       addresses move to 0x024
   * - ``reset_core``
     - ``HEIGHT`` written to 1 before the first reset, so a reset that failed to clear it would clamp every window
   * - ``reset_apb``
     - ``HEIGHT`` writes of 4096 and up that the APB reset cuts short, each followed by a read-back, while jobs keep
       flowing

Job control's assertions check that the window row and ``HEIGHT`` hold still over the two edges before each transfer,
and the simulator ends a run with a failing exit code when an assertion fails. ``make clamp-mutants`` runs
``clamp_sweep`` on two faulty copies of the revision's RTL, one whose ``HEIGHT`` loads bits 12 to 7 a cycle early (a
count mixed from two heights) and one whose job control ignores the hold on ``HEIGHT``, and on an unchanged copy. The
bench's own checks must fail both faulty copies, without counting the assertions, and pass the unchanged one. The sweep
shows only which height whole jobs took. That the count settles in its three cycles is shown by timing analysis, and
that the hold keeps jobs back for exactly two cycles by the assertion, which sign-off's mutant check leaves out.

Clock gates
-----------

A clock gate left open changes no port: the registers behind it load values that their valid bits or the next round
start overwrite. Only a check on the gates themselves can see it, and sign-off's rules keep its bench at the ports of
``spce``, outside the design. The gate checks are therefore a part of ``tb/spce_tb.sv`` that only the project's own gate
runs build. With ``GATE_WATCH`` defined, the bench watches the clock pin of every gate cell,
``dut.u_cost.u_gate.u_icg.GCLK`` and its 20 siblings. With ``GATE_NETLIST`` defined too, it names the same pins as a
netlist names them, flattened and escaped (``dut.\u_cost.u_gate.u_icg .GCLK``), which is the same in the synthesized and
final netlists of both revisions. Sign-off builds the bench without either, and its check that the bench stays outside
the design still passes.

From the edge after the first core reset takes effect, the watch judges every edge that a gate passes by the rules of
the specification, section Clock gates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gates
     - an edge is allowed when
   * - the gates that serve rounds with a job (the line, row, source row, source broadcast, bank, source delay buffer
       and cost unit gates)
     - it lies from the start of a round with a job up to the gate's last edge. The bench takes each job's pass-1 round
       from its handshake and its pass-2 round 64 cycles later.
   * - the eight lanes and the integer lane
     - it lies from the start of any round of a group up to ``T + 43``. A group's eight rounds start 16 cycles apart
       from the handshake of its first job, which is a handshake more than 127 cycles after the last group's start.
   * - the two fill registers
     - the port's ready was high in the cycle that the edge ends
   * - the result output register
     - ``res_valid`` is high after it, and before it ``res_valid`` was low or the result was taken
   * - the cost unit alone
     - the core is in reset, up to the edge at which it leaves reset

A core reset ends every round, so from the edge after the one at which it takes effect only the cost unit's gate may
run. The first fault of each gate is reported once, as ``gate: clock of u_cost.u_gate ran at cycle ...``, and the run
ends with ``BENCH FAIL`` and an ``$error``. Before its verdict each run prints ``gates: 21 clock gates watched for N
cycles``, and a gate that never ran in the run is an error too, since it would show a probe that sees no clock.

The gate runs are the 12 runs of each revision's bench, on the RTL and on the final netlist with the kit's cell
models: ``make gate-sim`` for the base (CI and ``make signoff``) and ``make gate-sim-eco`` for the revision (``make
signoff``). Each also runs a copy of the final netlist whose cost-unit gate is held open, which must fail. To build a run
by hand, add ``-DGATE_WATCH`` to the command at the top, and for a netlist ``-DGATE_NETLIST`` as well, with the netlist,
the kit's cell models and the macro models of ``tb/models`` in place of ``rtl/*.sv``. The run record "Clock gate checks"
gives the results and the mutants that they catch.

Gate-level checks of the final netlist
--------------------------------------

Two short benches run on the final netlist with the kit's cell models, four-state and without timing, in
``make scan-sim`` and ``make reset-sim`` (CI and ``make signoff``). ``tb/spce_scan_tb.sv`` holds ``scan_en`` high with
both resets asserted and shifts a random pattern, 256 bits longer than the longest chain, through all 16 chains at
200 MHz. ``scripts/scan_chains.py`` first traces each chain from ``scan_out`` back to ``scan_in`` through the scan
flops and any buffers and inverters, and gives the bench each chain's length, inversion and clock. Every bit must come
out after exactly that length with that polarity. ``tb/spce_reset_xsim_tb.sv`` starts with every register unknown,
asserts both resets for their minimum lengths and then holds every valid, ready and APB response output known for
300 ``pclk`` cycles and across a read of ``ID``. It runs on the RTL as well. Each bench fails on the bad netlists of
``tests/cases/scan_bad.py`` (two chains crossed, one chain cut) and ``tests/cases/reset_bad.py``.

Register file across core resets
--------------------------------

``tb/spce_regs_reset_tb.sv`` joins ``spce_apb``, ``spce_regs``, the lambda macro and both reset synchronizers as the top
level does, and cuts accesses with ``rst_n`` pulses of the minimum length. It runs ``make regs-reset-sim`` on the base
RTL and ``make regs-reset-sim-eco`` on the revision's (CI runs the first, ``make signoff`` both). The fall of ``rst_n``
is stepped by 20 ps from before the setup cycle to after completion, at 34 phases of ``pclk`` against ``clk``, for a
read of ``ID``, a read of a ``LAMBDA`` entry and a write to it, and a write is also cut in each core cycle around the one
in which it is pending, with and without job reads of the table ahead of it. The bench fails when:

- the core's read data or error flag changes while the request is high and the APB side's synchronizer shows the
  acknowledge;
- a read completes with anything but its data and no ``apb_pslverr``, or zero with ``apb_pslverr``;
- an APB access reaches the lambda macro while the core is in reset;
- a ``LAMBDA`` write that completes with ``apb_pslverr`` changed the entry without having been acknowledged before the
  reset, or one that completes without it left the entry unchanged;
- an access does not complete, or an uncut one takes other than six ``pclk`` cycles.

It prints the boundary of the reset table in the interface document (section Transfers between the clocks) as it finds
it, for reads and writes, and ends with ``regs_reset: 0 faults ... PASS``. On the register file as it was before the
core side was held in reset, the first check fired 51,000 times and a lambda entry was written inside the reset 1,292
times.

Coverage
--------

The sign-off command's coverage check passes on all 12 runs together: 100% of the RTL's lines and 99.8% of its branches
(first complete sign-off run). It runs in CI from RTL freeze on.

Mutants
-------

The sign-off command's mutant check runs in CI. It now catches all 30 mutants drawn over all modules and 18 of the 20
drawn in control logic, against bars of 26 and 14, in about 14 minutes. On commit ``0452470`` one more survived,
``u_cost.weighted_4[28]`` stuck at 0 in the saturation test of the weighted SSE term, because no case drove that term
past bit 27 without also setting a lower bit of the test. The last job of case ``stalls`` now does, and catches it. Two
mutants survive there:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what catches it
   * - 110
     - ``u_lanes.g_lane[6].busy[0]`` stuck at 1
     - It keeps lane 6's clock gate open, which changes power and no output. The gate runs catch it, applied by hand.
   * - 111
     - ``hand_busy != 0`` stuck at 1 in the hand-off counter
     - It keeps the clock gates of every lane and of the integer lane open nearly always. The gate runs catch it,
       applied by hand.

Sign-off's check cannot count them as caught, since it runs the bench without ``GATE_WATCH``. The same holds for the
clock-gate mutants of the second draw (the run record "Sign-off's second draw (seed 7)").
