First synthesis count
=====================

The first full-size synthesis of the complete RTL checks the plan's size estimate and shows where the 680 ps clock is
missed at the slow corner. Both runs use ``make synth`` with the flow's constraints, LVT and RVT cells, registers kept as
written, and every macro and clock gate of the RTL in place. The 4-lane run is ``make synth LANES=4``.

Size
----

The plan estimates about 7,000 cells a lane. The RTL has about 18,200 (2,980 flip-flops) a lane, and the rest of the
block comes to about 43,800 cells, so 8 lanes give 2.3 times the planned size and 4 lanes 2.1 times.

.. list-table::
   :header-rows: 1

   * - figure
     - plan, 8 lanes
     - 8 lanes
     - plan, 4 lanes
     - 4 lanes
   * - cells (macros included)
     - 82,000
     - 188,516
     - 54,000
     - 115,772
   * - flip-flops
     -
     - 33,630
     -
     - 21,698
   * - cell area (um2, macros included)
     -
     - 40,249
     -
     - 29,554
   * - LVT / RVT cells
     -
     - 79,440 / 109,053
     -
     - 50,147 / 65,602
   * - buffers and inverters
     -
     - 38,536
     -
     - 23,996
   * - clock gates
     -
     - 17
     -
     - 13
   * - worst setup slack, layout estimate (ps)
     -
     - −105
     -
     - −79
   * - worst setup slack, ideal clocks and fan-out wires (ps)
     -
     - −362
     -
     - −258

With the lanes and the rest kept apart as modules (a separate run, 220,770 cells on an earlier revision of the RTL),
one lane was 22,123 cells, the integer lane 6,107, the cost unit 14,084, the selector 6,680, the source buffer 8,019 and
the reference buffer 2,372.

The sign-off size bar (1.5 times the locked 164,000 cells) still holds at 8 lanes, but a whole sign-off run on this
machine fits up to about 113,000 cells on ASAP7, and the layout time grows with the cell count, so neither lane count
can be signed off at this size. The planned size must be corrected, or the lanes made smaller.

Timing
------

The late paths, grouped by their start and end registers, from ``build/spce/synth/endpoints.txt`` (ideal clocks):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ps)
     - endpoints in the worst 2,000
   * - ``u_interp.v_phase``
     - ``u_interp.v_sum``
     - −362
     - 942
   * - ``u_interp.v_phase``
     - ``u_interp.v_carry``
     - −344
     - 691
   * - ``u_accum.p``
     - ``u_accum.half_ps``
     - −305
     - 171
   * - ``u_interp.h_phase``
     - ``u_interp.h_sum``
     - −275
     - 56
   * - ``u_lanes.u_int_lane.chain_sums_out``
     - ``u_cost.ab_part``
     - −216
     - 12
   * - ``u_core_reset.stage2``
     - ``job_ready``, ``res_valid``
     - −186
     - 2

The vertical filter selects its taps with the phase register, which fans out to several hundred pins before a chain of
full adders, and the accumulators add a product and a sum in one cycle. The ready and valid outputs are gated by the
synchronized core reset through its fan-out tree, which leaves them little of the 272 ps port budget. These need RTL
changes: a register stage or copies of the phase select in the filter, a stage between product and sum in the
accumulators, and ready and valid outputs taken straight from flip-flops.

On the same earlier revision, adding SLVT cells to synthesis moved the layout estimate from −210 ps to −100 ps, with
27.8% SLVT cells, which is over the 25% that the specification allows. The build keeps SLVT out of synthesis and leaves
the allowance to repair in the layout.

Not checked
-----------

The numbers are from synthesis with estimated wires. Neither netlist was placed. The RTL was still changing while these
runs were made, so the module figures and the timing groups come from two revisions a few minutes apart.
