Poerava-SPCE floorplan
======================

The block is a flat rectangle, wider than tall, with its 23 SRAM macros along the north and west edges and the lane
array in the open area between them. The 16 window banks stand in a row under the north edge, where the reference fill
arrives, and the four source CTU macros stand in the west beside the job and source fill pins. The lanes, the cost unit
and the selector take the middle and the east, the APB logic the south. The clock enters at the southwest corner. The
layout scripts are in ``flow/``. Each stage reads the previous stage's database, and the floorplan stage reads the
synthesized netlist.

Outline
-------

The core is sized from the synthesized netlist, not from a guess. The floorplan stage adds up the area of the netlist's
cells and of the macros, adds the taps that the rows will need, and divides by the starting utilization of 62%. The
rectangle then takes a width of ``sqrt(1.4 * area)``. The row count is rounded to a multiple of 8 (2.16 um), so that the
top edge of the core, where the bank macros stand, lies on the M4 track grid of their pins. The die is the core plus a
margin of 2.16 um on each side for the pins.

.. list-table:: Outline at the plan's estimate and at RTL freeze
   :header-rows: 1

   * - figure
     - plan estimate
     - frozen outline
   * - cells
     - 82,000, about 12,300 um2
     - 116,786, 17,589 um2
   * - macros
     - 12,863 um2
     - 12,863 um2
   * - core at 62%
     - about 238 x 170 um
     - 263.628 x 187.92 um (49,541 um2), 1.40:1
   * - die
     - about 242 x 175 um
     - 267.948 x 192.24 um (51,510 um2)

The netlist has 42% more cells than the plan's estimate, mainly in the lanes' vertical filters and accumulators, so
its outline is larger than planned. The arrangement below does not depend on the size, and the widths it needs were
checked at the smaller outline. The outline was frozen with the RTL: ``core_width`` and ``core_height`` in
``flow/config.tcl`` now fix it (4,882 sites by 696 rows), and the netlist no longer sets it. With the frozen netlist
it starts at 61.5% and ends at 68% after the clock tree, repair and closing stage.

Macros
------

Every macro has its pins on one edge, on M4, and blocks M1 to M4 over its whole area. Each macro is therefore placed so
that its pin edge faces a channel, and two macros that share a channel are mirrored about it. Only R0 and MY are used.
A mirror about the x axis would move the pin centres off the 48 nm M4 grid (the 128x64 macro is 21.6 um tall, and
21.6 - 0.06 um is not a multiple of the track pitch from the die's corner), and a quarter turn would put the horizontal
M4 pins on a horizontal edge. Macro positions are found by instance name, so the script places the netlist's own
instances whatever their order.

.. list-table:: Macro arrangement
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - banks 0 to 7, two halves each (16 x 128x64)
     - north edge, flush with the core's top, pairs (0,1), (2,3), (4,5), (6,7) east of the sums macros, half 1 above half 0
     - even bank MY, odd bank R0
   * - source CTU (4 x 256x128)
     - west edge, flush with the core's west side, half 0 pair then half 1 pair side by side, top 14.04 um under the banks
     - part 0 MY, part 1 R0
   * - source sums (2 x 256x64)
     - northwest corner, flush with the top and west
     - half 0 MY, half 1 R0
   * - lambda (64x21)
     - east edge, at 45% of the height, next to the result pins
     - R0

The north row needs 2 x 16.72 + 10 + 2 um for the sums pair and 4 x (2 x 16.72 + 12) + 3 x 2 um for the banks, 233.2 um
in all, which fits the planned 238 um core. Any width left over goes to the four bank channels, which carry the 512-bit
broadcast south. The CTU macros are 84 um tall, so they cannot stand two high in a 170 um core with the bank row above
them. Side by side, the two pairs take 4 x 16.72 + 2 x 10 + 2 = 88.9 um of width and stand in the west band under the
bank row. In the planned core their bottom edge is about 28 um above the south edge, which leaves the southwest corner to
the clock entry, the job controller and the APB logic.

.. list-table:: Channels and margins
   :header-rows: 1

   * - space
     - width
     - holds
   * - bank channel (pin edges of a pair)
     - 12 um or more
     - half-select muxes, read registers, fill data, the start of the broadcast
   * - CTU channel
     - 10 um
     - CTU write data and read registers
   * - sums channel
     - 10 um
     - sums write and read registers
   * - between the halves of a bank
     - 0.96 um
     - nothing (pins next to an abutting macro cannot be entered on M4)
   * - between pairs (backs)
     - 2 um
     - nothing
   * - CTU top to bank row
     - 14.04 um
     - source loader and sums logic (rows under 14 um beside a macro get no taps)
   * - halo around every macro
     - 2 um
     - no rows

Rows are cut 2 um around every macro, so no cell can be placed in a halo. The channels carry no placement blockage. A
partial blockage over a channel would cover the taps and end caps of its rows, which the placement check refuses, and a
soft one would keep the read registers and muxes out of the channels that the plan puts them in.

Regions
-------

Two units are kept where the data flow puts them, each in a region of its own. A region holds its whole unit: the
unit's registers and clock gates, and the logic of their fan-in cones traced back to registers, ports and macros. The
flat netlist keeps module names only on registers, so the floorplan stage finds the rest by walking back from every
register, clock gate, macro input and output port through the logic (``flow/regions.tcl``). A logic cell belongs to a
region when everything its output reaches lies in that region. A cell that also feeds another unit stays free of
every region, so the only nets that cross a region's edge are those that the data flow crosses anyway.

The placer's regions are fences, so a region is sized to its members at the density of the core. With flops counted
as the scan flops that replace them, the netlist's 19,275 um2 of cells stand on 33,495 um2 of rows, a density of 0.58,
and each region gets its members' area divided by that.

.. list-table:: Regions at RTL freeze
   :header-rows: 1

   * - region
     - units and sinks
     - members
     - box
   * - east band
     - cost unit, selector, lambda macro inputs, ``res_*``
     - 16,717 cells, 2,562 um2
     - 32.4 x 141.76 um along the east edge, from the south edge to the bank row's halo, with the lambda macro
   * - window address
     - window address generator
     - 43 cells, 9 um2
     - 20 x 12.8 um under the middle of the bank row, the row-clamping room and three rows below it

The cost unit and the selector gather the lanes' results through the hand-off registers and drive the result pins,
so they sit beside the result pins and the lambda macro. The window address generator drives the read address of all
16 banks, so it sits under the middle of the bank row, beside the room for the row-clamping change.

The scan swap keeps each register in its group, and after every step that adds or removes cells the groups are
brought up to date by the same query. A new register or logic gate of a cone joins its region wherever the step put
it. A new buffer or inverter joins only if it was put inside the region, because the repair puts repeaters halfway
along the long nets into the band and they must stay there to be of use (242 of them in run H). Clock and scan
buffers whose every load is a member join the same way.

The room for the row clamp (20 x 12 um) has a soft blockage and an M2 obstruction from the floorplan. The soft
blockage keeps it clear at global placement only, so the placement stage replaces it with hard blockages on the
stretches of each row between the taps. A hard blockage over a tap fails the placement check. The room then stays free
of base cells through detailed placement, the clock tree and the closing stage, and the change stage removes the
blockages and the obstruction before it places its cells.

Pins
----

Pins are placed by interface edge, on M5 on the north and south edges and on M6 on the east and west edges. Both layers
pass over the macros, which block only M1 to M4, so the job and source pins reach the logic over the CTU macros.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - range along the edge
   * - north
     - ``ref_*``
     - over the bank row
   * - west
     - ``src_*``
     - over the CTU macros
   * - west
     - ``job_*``
     - between 4% of the height and the CTU macros
   * - east
     - ``res_*``
     - 20% to 80% of the height
   * - south
     - ``clk``
     - 1 um from the core's southwest corner
   * - south
     - ``rst_n``, ``pclk``, ``presetn``
     - 1% to 6% of the width
   * - south
     - ``apb_*``
     - 6% to 40% of the width
   * - south
     - ``scan_en``
     - 45% to 55% of the width
   * - south
     - ``scan_in[k]``, ``scan_out[k]``
     - chain k's strip (chains 0 to 14), 20% to 30% for chain 15

Signals route on M2 to M7, and M1 is left to the cell pins and rails. Nets of the clock tree above its leaves route on M5 to
M7, so that the trunk from the southwest corner to the lane array runs on the upper layers.

Power grid
----------

The grid is fed from the M9 straps, which are the block's supply pins. M8 and M9 carry nothing else.

.. list-table:: Power grid (VDD and VSS alike)
   :header-rows: 1

   * - layer
     - kind
     - width
     - pitch of a pair
   * - M1, M2
     - rails on the rows
     - 18 nm
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M5 over the macros
     - vertical straps
     - 0.12 um
     - 1.35 um
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical straps, pins
     - 1.6 um
     - 10.8 um

The M2 rails reach the M5 straps through stacked vias. The macros' supply pins are M4 bars, 96 nm wide, across their
whole width, so a macro's current runs along a bar to the nearest V4 cut at about 5 ohm a micron. Each macro therefore
has M5 straps of its own at a quarter of the core's pitch, which keeps every point of a bar within 0.7 um of a cut. The
first grid, with the core's straps alone over the macros and M7 to M9 at 21.6 um, dropped 6.7% at the lambda macro on
the east edge, 16 um from the last VDD strap on M9, and 4.7% at the window banks (the run record "Power grid: static IR drop"). Two via arrays are spread
for the deck: V6 between M6 and M7 at a cut pitch of 78 nm (V6 needs 45 nm of spacing) and V8 between M8 and M9 at
114 nm. VDD and VSS straps on M8 and M9 stand 1.2 um apart, since wires as long as the core need 1 um. The platform
gives M8 and M9 no resistance, so the flow sets them to 8.4 and 8.9 mohm a square for its own estimates.

Scan chains
-----------

Every register becomes a mux-scan flop after the floorplan, keeping its name, drive and threshold voltage. After the
first global placement the clk registers are cut into 15 vertical strips of equal count, from west to east, one a chain.
A chain runs north through the west half of its strip and back south through the east half, so that it starts and ends
near its own pins on the south edge. Chain 15 holds the pclk registers. A chain never ends on a synchroniser's first
stage (a register fed by ``rst_n``, ``presetn`` or the other clock's register). Such a register gives the end to the
last other register of its chain. ``scan_en`` reaches every SE pin and clock gate through a buffer tree built by the
electrical repair.

Clock tree
----------

The clock enters at the southwest corner, the corner farthest from the lanes. Nets of the tree above the leaves route
on M5 to M7, and the tree is built of SLVT buffers under a BUFx24 root, to stay within the insertion delay of 380 ps
and the skew of 60 ps. Each SRAM clock pin gets a buffer of its own at the pin before the tree is built. The tree
builder treats that buffer as a gate and balances the branch behind it with the registers, so the macros are clocked
with the register tree rather than on an early tree of their own. After the tree the constraints are read again, so
that port budgets count from the registers' mean clock arrival. The tree builder balances on estimated wires, so the
closing stage after routing times the routed clock wires and gives every leaf buffer whose registers come more than
25 ps after the mean the next larger clock buffer (12 leaves under the reference buffer's line gate in run F).

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to this document: the settings
(utilization, aspect, routing layers, chain count), the outline (aspect within 0.05 of 1.4, starting utilization
within one point of 62%), each macro's orientation, edge and open channel at its pins, rows clear of the halos, the
regions, the room for the row clamp, every pin on its edge and the clock pin within 10 um of the southwest corner, and
the 16 chains traced from ``scan_in`` to ``scan_out`` with their clocks and last registers. A region fails when one of
its registers, clock gates or logic gates stands outside it, when it holds none of them, or when its members fill more
than 80% of its rows. The room fails when a base cell stands in it. ``scripts/check_layout.tcl`` judges the regions and
the room on the routed database in the same way. ``tests/cases/floorplan_bad.tcl`` turns a bank away from its
channel, moves a reference pin to the south edge, cuts a chain, moves a cost-unit register out of the band and a gate
into the room, and the check fails on each. Run G's placement fails the regions too (run record "Placement regions and
run H").
