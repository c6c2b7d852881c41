Seed 7's survivors on the revision, proved
==========================================

Sign-off's mutant check with seed 7 on the row-clamping revision left six survivors (run record "Sign-off's second
draw (seed 7)"). Survivors 3, 7 and 13 are clock-gate mutants that the project's own gate runs catch. This record
takes the other three, 26, 27 and 101, to the equivalence checker. All runs used the revision's RTL of commit
``984f7c2`` (``rtl/`` with ``eco/rtl.patch``, the same files as the sign-off run, by their hashes) and 4 threads.

The three mutants
-----------------

Sign-off's ``mutants.csv`` gives each change as a cell of its flattened design:

.. code-block:: text

    26 all      survived  spce_interp.sv:107: bit 7 of 'EARLY_PICK[option]' inverted in 'EARLY_PICK[option][r] >= 0', in the
                          logic of u_lanes.g_lane[2].u_lane.u_interp.early_enables (Yosys's $ge, pin A, bit 1 of 3)
    27 all      survived  spce_interp.sv:86: bit 1 of '$clog2(magnitude)' stuck at 1 in '$clog2(magnitude)', in the logic of
                          u_lanes.g_lane[2].u_lane.u_interp.constant_varying (Yosys's $mux, pin A, bit 1 of 4)
    101 control survived  spce_apb.sv:79: 'access && !req' stuck at 1 as the condition of 'if (access && !req) begin',
                          in the logic of u_apb.req_addr

The line does not say which table row the mutated cell belongs to, so we evaluated the cells of sign-off's
``mutated.v`` (without a mutant selected) for the eight values of lane 2's ``option`` (``fy + 3``). This was a
reading of the cells with the open tools, not a proof:

.. list-table::
   :header-rows: 1

   * - ``option``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 26: the comparison's 3-bit input
     - 1
     - 0
     - 2
     - 2
     - 2
     - -1
     - -1
     - 0
   * - 27: the digit's magnitude
     - 4
     - 8
     - 8
     - none
     - none
     - 8
     - 4
     - 8
   * - 27: the shift (``$clog2``)
     - 2
     - 3
     - 3
     - 32
     - 32
     - 3
     - 2
     - 3

The first row is column 5 of ``EARLY_PICK``, so mutant 26 is early row 5. The comparison ``>= 0`` of a signed 3-bit
value reads only its sign bit (bit 2), and the mutant inverts bit 1, so the enable is the same for every offset. The
magnitudes 4 and 8 by offset are those of late row 5 (``LATE_DIGIT`` ``{-8, -4, 8}``), so mutant 27 is the shift of
late row 5 in ``constant_of``. Bit 1 is forced only below a shift of 12, where the row's shifts are 2 and 3 and already
have bit 1 set. Neither change depends on which offsets lane 2 gets. The earlier record's reading, that both touch
only offsets that lane 2 never gets, does not hold: both are equivalent mutants.

Equivalence runs
----------------

``scripts/mutant_proof_sources.py`` writes each mutant into a copy of the revision's RTL at the place above, for
lane 2 alone (a parameter passed from ``spce_lanes`` to lane 2's interpolator). Mutant 101 becomes ``if (1'b1)``. A
control copy moves mutant 27's change to early row 4, whose digit -1 lane 2 would take only at offsets 2 and 3, so its
constant differs at those offsets. ``make mutant-proofs`` synthesizes each copy as the revision is synthesized and checks the netlist against the
revision's RTL (the reference without ``scan_out``, ``scan_en`` held at 0, both clocks listed) under the equivalence
flow's own claim: registers free, and every power-up of the mutant must act as some power-up of the revision. A first
run also asked for registers paired one to one. The checker's verdict lines are kept with the tool files
(``tools/mutant_proof_log.rst``).

.. list-table::
   :header-rows: 1

   * - mutant
     - registers
     - exit
     - outcome
     - wall time
   * - 26
     - free
     - 0
     - equivalent, certificate checked
     - 264 s
   * - 27
     - free
     - 0
     - equivalent, certificate checked
     - 251 s
   * - 26
     - paired
     - 2
     - no answer, registers do not pair one to one
     - 391 s
   * - 27
     - paired
     - 2
     - no answer, registers do not pair one to one
     - 382 s

The syntheses of mutants 26 and 27 took about 2 minutes of CPU each and gave 117,065 cells and 22,836 registers, the
revision's own figures.
Mutant 27's netlist is the revision's netlist byte for byte, and mutant 26's differs only in the order of two inputs of
one cell.

The paired check can't decide on the whole design, because synthesis does not keep the RTL's registers one to one, and
a run that can't decide is not a pass. The check with registers free proves that every power-up of the mutant acts as a power-up of
the revision, whatever the inputs, so mutants 26 and 27 can't be caught by any test.

Mutant 101 and the APB rule
---------------------------

The APB side captures the address, write flag and data in every access cycle while no request is up, and so in the
edge that raises the request. The mutant also captures them while the request is up. The core copies them (``take``)
at its third or fourth edge after that ``pclk`` edge, which is 2.0 to 2.7 ns at the specification's core clock, well
before the next ``pclk`` edge 10 ns later. A difference at a port therefore needs two things: the bus changing its
address or data during the access, which APB3 forbids, and a ``pclk`` edge between the request and the core's copy,
which needs a core clock slower than about 300 MHz.

The equivalence checker takes no assumption on the order of input values. It can hold an input at a constant, and
nothing else, so it can't be told that ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stay still during an access.
It lets both clocks tick in any order.

With registers paired the check ended as for 26 and 27 (exit 2, no answer, 362 s). With registers free it had found no answer after 12 minutes of its 30-minute budget, when the run was stopped,
so the checker gave no verdict on mutant 101.

The distinguishing input was shown in simulation instead, with a small bench outside the repository that drives the
whole block's ports. It writes ``K_SSE`` (``0x010``) with ``0x11``, changes ``apb_pwdata`` to ``0x22`` at the first
wait state of the same access (the APB3 violation), and reads ``K_SSE`` back:

.. list-table::
   :header-rows: 1

   * - core clock period
     - revision reads
     - mutant 101 reads
   * - 0.68 ns (specified)
     - ``0x11``
     - ``0x11``
   * - 2, 3 and 4 ns
     - ``0x11``
     - ``0x11``
   * - 40 ns
     - ``0x11``
     - ``0x22``

At the specified clocks the violation does not reach a port, because the core has copied the request before the bus
changes. At 40 ns the core copies the request after the next ``pclk`` edge and the mutant writes the changed data.
Note that the revision itself takes a changed bus while its request waits for the previous acknowledge to fall, as
the second access of the bench shows at 40 ns (``K_SSIM`` is left alone and ``C1`` gets ``0x444`` in both designs).

Control
-------

The control synthesized to a netlist that differs from the revision's. Its paired run was stopped unfinished, because
the paired check can't decide on the whole design. Its run with registers free had not ended after 6 minutes when the work was
stopped, so the check with registers free was not seen to fail on a lane 2 table change, and the make target's expectation for
the control is still unconfirmed.

Rerun on release 1.3's synthesis
--------------------------------

``make mutant-proofs THREADS=4`` ran again on the revision's RTL of commit ``12a6663`` (the register file's core side
held in reset) with release 1.3's synthesis, every proof to its own end within the 30-minute budget:

.. list-table::
   :header-rows: 1

   * - mutant
     - cells
     - exit
     - outcome
     - wall time
   * - 26
     - 112,131
     - 0
     - equivalent, certificate checked
     - 51 s
   * - 27
     - 112,131
     - 0
     - equivalent, certificate checked
     - 51 s
   * - 101
     - 111,443
     - 1
     - not equivalent: a difference at the lambda macro's address pin
     - 247 s
   * - control
     - 111,644
     - 2
     - no answer: no relation between the registers was found
     - 570 s

The checker now decides mutant 101. It takes no order of input values, so the bus may change while the request is
up, and the difference reaches the lambda macro's address pin. The control ended undecided on its own, well inside its budget, so the check with
registers free is still not seen to fail on a change of a lane 2 table, and the target fails on it:

.. code-block:: text

    ok   mutant 26, replace: exit 0
    ok   mutant 27, replace: exit 0
    ok   mutant 101, replace: exit 1
    FAIL mutant control, replace: exit 2, expected 1

What remains
------------

Mutants 26 and 27 are equivalent, so sign-off's count of 25 of 30 in all modules counts two mutants that no test can
catch. Sign-off's own proof of each survivor (a short ABC run on the whole design) did not decide them, and the draw
and sign-off's count are left as they are. Mutant 101 differs from the revision at a port of the lambda macro, and
the only input seen to show it at a port of the block is an APB3 violation together with a core clock far below its
specified rate (40 ns in the bench), so it stays a listed miss. The control stays a listed miss of the method:
``make mutant-proofs`` fails until the check is seen to find a difference of that kind.
