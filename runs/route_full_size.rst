First routes: bring-up and full size
====================================

Bring-up on the structural netlist
----------------------------------

The first route ran on the seven-thousand-cell structural netlist of the early RTL, on the planned outline of
238 x 170.6 um. The router ended with 21 violations after 11 rounds. Nineteen were VDD to VSS spacing along every M8
and M9 strap pair, which stood 0.8 um apart where straps as long as the core need 1.0 um (the grid generator had warned
of it). Two were M4 spacing at the pins next to the joint of a bank's two halves, which stood edge to edge, and the
router named those pins as reachable only through a blockage:

::

  violation type: Metal Spacing
          srcs: net:_01719_ inst:u_ref_buffer.g_bank\[0\].g_half\[0\].u_sram.u_macro
          bbox = (64.2700, 151.2000) - (64.2940, 151.2480) on Layer M4

The M8 and M9 straps now stand 1.2 um apart, and the two halves of a bank 0.96 um (20 M4 tracks). The next route of
the same netlist ended with no violation.

Full size
---------

Netlist B (187,021 cells, core 302.9 x 216.0 um) went through every stage: floorplan, grid, placement, clock tree,
routing and the final views, on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - cell area (um2)
   * - place
     - 5.6 min
     - -85.0
     - -18.6
     - not judged
     - 43,702
   * - cts
     - 11.1 min
     - -92.9
     - -92.2
     - 0.88
     - 44,581
   * - route (extracted)
     - 5.3 min
     - -88.9
     - -86.1
     - 2.94
     - 44,673

Global routing left 125 gcell edges over the adjusted capacity by 128 tracks, all with free tracks, and the detailed
router went from 18,088 violations in its first round to none in its sixth. The wiring check found no open. The clock
arrives at the sinks between 179.5 ps (fast corner) and 350.8 ps (slow corner, late derate, a bank macro), inside the
380 ps limit. The tree and the two hold repairs added about 6,300 hold buffers.

The flow was run once more from the netlist after the layout tool's own settings and reports had moved out of the
stage scripts into the tool's hooks, and extraction had moved to a SPEF that both corners read. Every figure above came
out the same, in 22.6 minutes for all stages (place 5.8, cts 9.6, route 5.9, final 1.0). The early sign-off run on the
placed DEF passed its lock, placement (taps), exceptions, constrained and sdc checks.

Of the 354 register ends that miss setup after routing, 17 start at ``scan_en`` (together -0.7 ns) and the rest are the
logic-bound paths of the lanes and the cost unit named in the placement record. The worst is
``u_interp.v_phase -> u_interp.v_sum`` in every lane at -88.9 ps, with 515 ps of gates.

The paths from ``scan_en`` are a matter of the flow's constraints. After the tree, the input delay of ``scan_en``
counts from the registers' mean clock arrival (about 386 ps), and the bound of 680 ps on clk to pclk paths, which ignores
clock latency, then leaves the APB registers' SE pins about 20 ps. At the clock tree stage they were the worst ends
(-96.8 ps), and the clock gates' test enables failed their gating checks by up to 112 ps.

What was not checked
--------------------

Timing is the flow's own extraction, not sign-off's. The GDS was merged but not run through DRC or LVS, and no IR-drop
analysis was made. Hold was judged at both corners in one session.
