Synthesis with shared horizontal banks
======================================

The first count (``synth_first_count.rst``) gave 188,516 cells at 8 lanes, 2.3 times the plan, with each lane holding
eight horizontal and eight vertical filters. The lane array changed so that the three column groups of a round each
share one horizontal bank, and each lane has four vertical filters with nine tap slots (specification, section Lanes).
The cost unit was also trimmed: it now needs two squares a candidate instead of a product and a square, and takes
10 cycles instead of 13. Both runs are ``make synth`` and ``make synth LANES=4`` on commit ``aaa1b89``, with the same
settings as the first count.

.. list-table::
   :header-rows: 1

   * - figure
     - first count, 8 lanes
     - 8 lanes
     - 4 lanes
     - plan, 8 lanes
   * - cells (macros included)
     - 188,516
     - 116,786
     - 93,279
     - 82,000
   * - registers
     - 33,630
     - 22,789
     - 19,702
     -
   * - cell area (um2, macros included)
     - 40,249
     - 30,029
     - 26,419
     -
   * - worst setup slack, layout estimate (ps)
     - −105
     - −83
     -
     -
   * - worst setup slack, ideal clocks (ps)
     - −362
     - −165
     - −232
     -

From the lane array's own runs, a lane is now about 7,600 cells (vertical stage 4,200, accumulators 3,000, hand-off
400), a horizontal bank 8,800, the integer lane 3,500 and the cost unit 10,500. The floor is set by 32 vertical filters
with phase-dependent coefficients and nine accumulators with eight squares each. The latest paths in synthesis are the
accumulators' squares and their sum (``u_accum.d`` to ``u_accum.row_dd``).

The 8-lane block is still 42% over the plan's estimate, and above the 113,000 cells that a whole sign-off run was seen
to fit on this machine. It stays listed as pending (``synth_cells``). Four lanes save only 23,500 cells, because the
banks, the cost unit and the control do not scale with the lanes, and they miss 8K60, so 8 lanes stay.

Not checked: the per-module figures come from the lane array's and the cost unit's separate runs, not from this one.
