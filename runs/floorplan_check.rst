Floorplan check on a good and a bad placement
=============================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan document and the scan
targets. It was run on the placement of netlist B (187,021 cells) as it came out of the flow, and again with
``tests/cases/floorplan_bad.tcl`` applied first. That script turns bank 2 half 0 from MY to R0, so its pins face the
back of the next pair, moves ``ref_data[0]`` to the south edge and cuts one scan chain between two registers.

Good placement
--------------

Every item passed (exit 0). Some of its lines:

::

  ok   outline/aspect               die 307.26 x 220.32 um, 1.395:1
  ok   outline/start_utilization    61.9 % at the floorplan
  ok   outline/placed_utilization   66.8 % placed (cells, taps and macros)
  ok   halos/rows                   0 rows inside a 2.0 um halo
  ok   keepout/clamp_free           1 of 240 um2 used under the north row
  ok   pins/clk_corner              clk 3.18 um from the southwest corner
  ok   scan/coverage                33222 of 33222 scan flops in a chain
  ok   scan/enable                  0 scan flops with SE off the scan_en tree
  check_floorplan: pass

The routed database of the same run passes too, with its hold buffers on the chains (placed utilization 68.3%).

Bad placement
-------------

The check failed (exit 1) on each of the three faults. The turned macro fails its orientation item, and its pin edge
now faces the back of bank 1 across the 2 um gap, so its channel item fails as well. The cut leaves chain 15 without its
end at ``scan_out[15]`` and 53 registers in no chain.

::

  FAIL macros/bank/150388           u_ref_buffer.g_bank\[2\].g_half\[0\].u_sram.u_macro R0 FIRM at 112.43 174.00
  FAIL macros/channel/150388        12.0 um channel at the pins of u_ref_buffer.g_bank\[2\].g_half\[0\].u_sram.u_macro
  FAIL pins/edges                   1 off their edge: {ref_data[0] (bottom M5)}
  FAIL scan/chain_15                23 registers on pclk, 0 on another clock, ends at scan_out: 0, last u_apb.apb_prdata\[16\]$_DFFE_PP_
  FAIL scan/coverage                33169 of 33222 scan flops in a chain
  check_floorplan: 5 failed

A first version of the bad case turned the macro about its own origin, which moved it 16.72 um east into the channel.
The check failed that one on its orientation and on 95 rows inside the shifted halo. The bad case now keeps the macro's
outline in place and turns only its pins.

A fault of the check itself
---------------------------

On the small structural netlist the check once failed 62 registers as having SE off the ``scan_en`` tree. The tree
was sound. The repair had put a CKINVDCx16 in it, and the check followed only cells named BUF, INV and HB. The check,
and the stitching's own trace, now follow CKINV cells too.

What was not checked
--------------------

A chain ending on a synchroniser's first stage and a macro off its edge were not among the faults tried.
