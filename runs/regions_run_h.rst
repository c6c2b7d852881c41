Placement regions and run H
===========================

In run G the two placement regions of the floorplan held only fill. The regions are fences, and each group named the
registers of its unit, since only registers keep their module's name in the flat netlist. The placement stage then
replaced every register with a scan flop of the same name, and the new flops joined no group. So the east band
(70 x 141.76 um) and the window address region (60 x 22 um) stayed empty, about 11,000 um2, while the rest of the core
ran denser. Putting the scan flops back alone would not have served either, because a fence that holds only a unit's
registers shuts out the logic between them.

The fix
-------

A region now holds its whole unit (``flow/regions.tcl``). The floorplan stage walks back from every register, clock
gate, macro input and output port through the logic, and a cell belongs to a region when everything its output
reaches lies in that region. A cell shared with any other cone stays free, so only nets that the data flow crosses
anyway cross a region's edge. The lambda macro's inputs and ``res_*`` count with the east band. Each region is sized to
its members' area at the core's density, with flops counted as their scan flops:

.. code-block:: text

    floorplan: region window_address, 43 cells of 8.9 um2 in 146.60 131.11 166.60 143.92 (256.2 um2)
    floorplan: region cost_select, 16717 cells of 2562.3 um2 in 233.39 2.16 265.79 143.92 (4593.0 um2)
    floorplan: core density 0.580 (19275.1 um2 of cells on 33495.2 um2 of rows)

The scan swap keeps each flop in its group, and the groups are brought up to date after every step that adds cells.
A new buffer or inverter joins a region only where the step put it inside, so that the repeaters along the long nets
into the band stay halfway along them. The room for the row clamp is kept by hard blockages on the stretches of row
between its taps from the placement stage on, since the soft blockage of the floorplan held only at global placement.

``make check-floorplan`` and ``make check-layout`` judge each region (every register, clock gate and logic gate of its
cones inside, at least one member, members at most 80% of its rows) and the room (no base cell). Run G is the bad
case, and fails both:

.. code-block:: text

    FAIL regions/members/window_address 0 of 43 members inside 126.60 121.92 186.60 143.92 um, 4 repeaters on the way in, ...
    FAIL regions/density/window_address members fill 0.0 % of the region's rows, at most 80 %
    FAIL regions/members/cost_select  2 of 17052 members inside 195.79 2.16 265.79 143.92 um, 4255 repeaters on the way in, ...
    ok   keepout/clamp_free           0 base cells in the room 146.60 131.92 166.60 143.92 um
    check_floorplan: 3 failed

Run G's room happened to be empty at the end as well, so only its regions fail. The check's own bad case moves a
cost-unit register out of the band and a gate into the room, and fails both items.

Judged before routing
---------------------

Placement, the trial tree of the clock stage and global routing were read against run G before anything was routed.
Paths are the worst setup slack of each group at SS in functional mode with the sign-off constraints (scan flops,
clock gates, 5% OCV and the uncertainty in), from ``make report-paths``: ideal clocks at placement, the tree's arrivals
on estimated wires after the clock stage, and the flow's extraction after routing.

.. list-table:: Worst setup slack (ps), run G and run H
   :header-rows: 1

   * - paths
     - G place
     - H place
     - G tree
     - H tree
     - G routed
     - H routed
   * - lane accumulators into their chain, worst of 8 lanes
     - 355.9
     - 366.9
     - 336.6
     - 341.5
     - 335.9
     - 329.3
   * - integer lane's chain to the hand-off registers
     - 489.6
     - 391.9
     - 462.2
     - 367.5
     - 459.9
     - 381.5
   * - hand-off registers to the cost unit
     - 179.5
     - 183.5
     - 150.5
     - 150.1
     - 173.2
     - 158.9
   * - cost unit to selector
     - 139.2
     - 159.0
     - 122.7
     - 100.1
     - 137.5
     - 122.4
   * - selector to ``res_*``
     - 95.1
     - 133.1
     - 50.1
     - 118.9
     - 118.7
     - 139.8
   * - ``res_ready`` to selector
     - 93.1
     - 112.2
     - 51.6
     - 24.3
     - 67.4
     - 16.4
   * - job control to the lambda macro
     - 152.0
     - 150.3
     - 178.2
     - 136.4
     - 206.2
     - 167.5
   * - lambda macro to selector
     - 204.2
     - 299.2
     - 132.7
     - 288.5
     - 213.0
     - 300.6
   * - inside the cost unit
     - 16.4
     - 18.2
     - 10.4
     - 7.4
     - 12.5
     - 6.4

The lanes pass their five sums down a chain that ends in the integer lane, whose hand-off registers stand in the
south-west beside it. The gather into the band therefore crosses the block once, about 167 um from the hand-off
registers to the cost unit, and keeps 159 ps at SS after routing, so the band stays where the data flow puts it. The
selector now stands beside the result pins and gains 21 ps to ``res_*``. ``res_ready`` loses 51 ps, but keeps 16 ps;
its worst path ends at the result queue's count, whose register's clock arrives early in the band. The worst path of
the block stays inside the cost unit, as in run G.

.. list-table:: Clock tree (``make check-clock-trial``, ``make check-clock``), nominal delay, ps
   :header-rows: 1

   * - figure
     - G trial tree
     - H trial tree
     - G routed
     - H routed
   * - insertion at SS
     - 263.7 to 327.1
     - 264.6 to 297.3
     - 254.6 to 297.7
     - 254.9 to 287.7
   * - skew at SS
     - 63.4
     - 32.7
     - 43.1
     - 32.8
   * - insertion at FF
     - 169.4 to 234.9
     - 172.8 to 207.0
     - 163.0 to 207.0
     - 167.1 to 194.6
   * - skew at FF
     - 65.5
     - 34.3
     - 43.9
     - 27.5
   * - port registers' skew at SS (580 registers)
     - 30.6
     - 31.4
     - 25.3
     - 27.9
   * - port registers' skew at FF
     - 26.0
     - 30.7
     - 23.9
     - 23.0

Run G's trial tree was over the skew limit until its closing stage resized the late leaves. Run H's is within 35 ps
before routing, its port registers spread within 3 ps of run G's, and the lambda macro, which an earlier netlist with a filled band had made the latest sink at 390 ps,
is now inside the spread. Global routing of run H had 24 gcell edges over their adjusted capacity, each with free
tracks, and 10 after the repair on global routes, all under the bank row. Run G had 71, an overflow of 2,247 in its
incremental routing and 88 after it. The router ended with no violation in both.

The first candidate
-------------------

The first routed candidate of run H (commit ``3c562f7``) failed sign-off's electrical check on 25 pins at SS, the worst
0.385 ns against 0.32 ns. They were the long nets from the hand-off registers into the band, which the routing stage
had repaired on global routes and detailed routing had made slower. The row-clamping repair would have mended them
too, and counted 12 buffers against the change's bill (213 cells). Two changes followed: the closing stage repairs
slew and load on its extracted wires before hold and setup, and a repeater joins a region only where the repair put it,
since the repair's buffers for those nets had been pulled into the band, next to their loads, where they mended
nothing. Run H is the layout of commit ``bac6abc``, built twice (in a scratch folder and in ``build/spce``) with the same
final DEF.

.. list-table:: Regions and layout, run G and run H (flow's extraction after routing)
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - east band
     - 70 x 141.76 um, 2 of 17,112 members inside
     - 32.4 x 141.76 um, 17,126 of 17,368 inside, 242 repeaters on the way in, 57.9% of its rows
   * - window address region
     - 60 x 22 um, 0 of 43 members inside
     - 20 x 12.8 um with the room, 46 of 47 inside, one repeater outside, 48.0% of its rows
   * - base cells in the room
     - 0
     - 0
   * - utilization at the end
     - 68.0%
     - 68.4%
   * - setup at SS, hold at FF
     - +12.0 ps, +9.8 ps
     - +6.4 ps, +10.2 ps
   * - SLVT share
     - 16.1%
     - 14.6%

Sign-off's figures for run H are in the run record "Sign-off: run H".
