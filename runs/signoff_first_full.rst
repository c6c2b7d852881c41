Sign-off: the first complete run, on run C's layout
===================================================

The first whole ``signoff run signoff/spce.toml`` took run C's routed layout (commit ``5e35fa0``, rebuilt unchanged from a
clean checkout of ``ebb2f1c``), in both modes at both corners, with four cores (``-j 4``). It took a little over two
hours, and its largest process held 14 GB. Timing is clean. Six checks failed, none of them on timing:

::

  PASS  slack        36 of 36 items passed, 1868 s
  PASS  clocks       16 of 16 items passed, 6413 s
  FAIL  structure    4 of 6 items passed, 109 s
  FAIL  lvs          1 of 3 items passed, 429 s
          fail gds/cells: 242 cells differ between the GDS and the database: ICGx6p67DC_ASAP7_75t_SL is not drawn as in
          its library, ...
  FAIL  crossings    7 of 8 items passed, 832 s
          fail reset/rst_n#2: rst_n, presetn: matches no crossing that an earlier entry has not taken
  FAIL  ir           0 of 2 items passed, 4052 s
          fail drop/VDD: 6.6905 % (at most 3), 42.2 mV at u_regs.u_lambda.u_macro (263.033, 92.112)
          fail drop/VSS: 5.0876 % (at most 3), 32.1 mV at u_regs.u_lambda.u_macro (263.033, 92.112)
  FAIL  rtl          5 of 6 items passed, 6016 s
          fail registers: 4972 of 22850 registers' next states differ from the RTL: u_lanes.g_bank[0].u_bank.early[0], ...
  FAIL  exceptions   1 of 3 items passed, 6410 s
  FAIL  drc          2 of 5 items passed, 6662 s
          fail rule/M4.S.2: 468 of 'Min. horizontal spacing between M4 : 40nm' at (229.27, 172.72) ...
          fail rule/M4.W.5: 24 of 'Min. horizontal width of M4 : 44nm' at (74.34, 83.05) ...

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - lvs, drc (gds/cells)
     - The GDS merge read every cell as its LEF abstract (KLayout's macro resolution mode 1), so no standard cell had
       its own layout, and the M4 blockages of the SRAM abstracts lay beside the router's M4 wires at their pins. The
       M4 spacing and width markers all sit at macro edges.
     - ``flow/merge_gds.py`` takes each cell's layout by its FOREIGN name (mode 0). The SRAMs, which ship no layout,
       stay empty cells and are compared at their pins as black boxes. Any other empty cell stops the merge.
   * - structure
     - Bits 95 to 82 of ``res_data`` are zero, and ``apb_paddr[1:0]``, ``apb_pwdata[31:24]`` and ``job_data[63:50]``
       (``window_row``) are unread, all as the interface says.
     - Listed under ``[[allow]]`` with those reasons.
   * - crossings
     - The second reset entry (shift mode) matched nothing, because sign-off searches only the functional mode for
       crossings.
     - Removed.
   * - rtl
     - Synthesis shares and re-encodes the carry-save sum and carry registers of the H banks, interpolators and
       accumulators (``high_carry``, ``h_left``, ``late_sum`` and the accumulators' ``p`` and ``d``), so 840 RTL
       registers have no partner and 4,132 others differ one by one. The equivalence check proves the whole netlist
       equal with registers free.
     - Those three module groups are listed under ``[[retimed]]``, so what they feed rests on the random runs.
   * - exceptions
     - The hold false paths had their reason only above the ``set_max_delay`` before them. The second item (12
       exceptions that match no path) came from editing the constraints while the run read them: the audit found the
       same exceptions covering 3, 36 and 34 paths under the new line numbers.
     - A comment above each ``set_false_path``.
   * - ir
     - See ``power_grid.rst``.
     - Denser grid.

Power (4 of 4), coverage (3 of 3), gatesim (24 of 24), electrical, clocks, sdc, constrained, routing, macros, grid
and equiv passed. The mutants check had not ended when the layout of run E replaced run C's.
