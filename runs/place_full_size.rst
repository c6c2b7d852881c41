Placement at full size
======================

The first full netlists at ``LANES = 8`` were placed on the designed floorplan, with scan flops, the clock gates of the
RTL, 5% OCV and 20 ps of setup uncertainty at the slow corner, on ideal clocks. The target for this stage is a worst
slack of -34 ps (5% of the 680 ps period). Both netlists are more than twice the plan's estimate of 82,000 cells, so the
outline grew with them (the floorplan document gives the derivation).

Runs
----

Netlist A had 188,516 cells and 33,630 registers, netlist B 187,021 cells and 33,222 registers. The first run used the
normal repair effort. Its repair stopped at the worst end, which was out of reach, and left 3,038 ends failing.
Raising the repair effort at placement and letting setup repair go on past the worst end became the flow's setting (a
setting of the layout tool, kept with its hooks in ``tools/``). It costs about 8 minutes of repair instead of 2.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - placed utilization
     - density overflow
   * - A, normal effort
     - 304.56 x 218.16
     - -67.3
     - -25.9
     - 361
     - 67%
     - 0.099
   * - A, high effort, past the worst end
     - 304.56 x 218.16
     - -44.4
     - -4.6
     - 137
     - 67%
     - 0.099
   * - B, high effort, past the worst end, cost and selector in the east band
     - 302.94 x 216.00
     - -85.0
     - -18.6
     - 284
     - 67%
     - 0.099

The starting utilization was 61.6% for both (cells, taps and macros over the core), and the routability estimate of the
placed design found 2% of the die asking for more than 100% of the tracks, 122% at the tightest spot, which routes.
The floorplan check passed on both placements.

Failing paths
-------------

Every path that misses is logic-bound, with 500 to 600 ps of gates between two registers a few microns apart, so the
placement cannot close them. They are left to the RTL. The worst of run B, grouped by register:

::

  slack  ends  logic  wire  from -> to
  -85.0     1    584    34  u_cost.square_part -> u_cost.job_variance
  -58.0     1    602    22  u_cost.aa_part -> u_cost.den2
  -49.1    62    538    25  u_interp.v_phase -> u_interp.v_sum           (every lane)
  -46.3    40    572    21  u_interp.v_phase -> u_interp.v_carry
  -41.8     2    539    45  u_interp.h_rows -> u_interp.v_carry
  -38.0    23    584    27  u_interp.h_phase -> u_interp.h_sum
  -35.5    20    536    59  u_lane.samples -> u_interp.h_sum
  -35.0     2    551    27  u_int_lane.u_accum.p -> u_accum.half_pp

The chains of FAx1 full adders in the interpolator's vertical sum and in the cost unit's variance take most of the
time. In run A the accumulators' ``half_pp`` and ``half_ps`` sums were the worst instead (-67 ps at normal effort).

What was not checked
--------------------

Timing here is on estimated wires and ideal clocks. Hold was not judged at this stage. The paths from ``scan_en``,
which the flow's constraints time as a functional input, are left out of the list above. They are taken up with the
clock tree.
