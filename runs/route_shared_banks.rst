Layout of the shared-bank netlist (run C)
=========================================

The netlist of ``synth_shared_banks.rst`` (116,786 cells, 22,789 registers) went through every stage in a clean
checkout of commit ``5e35fa0``, run by ``.ci/run`` with an empty home folder, on 8 threads. The layout stages took
7 minutes, and the whole CI run 18.5 minutes without the mutant check.

The outline comes from the netlist at 62% starting utilization: a core of 263.52 x 187.92 um (1.40:1) and a die of
267.84 x 192.24 um. The smaller netlist left the arrangement of ``doc/floorplan.rst`` as it was, with narrower gaps
between the groups. Placement reached 66.4% utilization, and its repair met setup at SS on ideal clocks, where netlist B
of ``place_full_size.rst`` had missed by 85 ps. The long paths that B missed on were in the vertical filters and the
cost unit's variance, both rewritten since.

.. list-table::
   :header-rows: 1

   * - figure
     - netlist B (``route_full_size.rst``)
     - run C
   * - cells in synthesis
     - 187,021
     - 116,786
   * - placed WNS at SS, ideal clocks (ps)
     - −85.0
     - 0 (met)
   * - routed worst setup slack at SS (ps)
     - −88.9
     - +6.1
   * - routed worst hold slack at FF (ps)
     - +2.9
     - +4.8
   * - router violations
     - 0
     - 0
   * - clock buffers, sinks
     -
     - 1,219, 22,812
   * - SLVT share of placed cells
     -
     - 15.5%

From the layout check::

  ok   layout_drc           0 router violations in route/drc.rpt
  ok   layout_setup_slack   worst setup slack SS 6.1 ps, FF 148.0 ps
  ok   layout_hold_slack    worst hold slack SS 12.7 ps, FF 4.8 ps

From the clock tree stage's latency report::

  155.26         network latency u_lanes.g_lane[2].u_lane.u_accum.row_dd[18]$_DFF_P_/CLK
          344.26 network latency u_regs.u_lambda.u_macro/clk
  ---------------
  155.26  344.26 latency
          189.00 skew

The insertion delay stays inside 380 ps, but the sinks spread over 189 ps against the 60 ps limit. The earliest sinks are
accumulator registers of the lanes, which the tree builder left on short branches. This is open, together with the
project's own script for insertion and skew at every corner and mode.

Not run: the sign-off command's timing, power, IR drop, DRC and LVS on this layout. The slacks above are the flow's, on
its own extraction.
