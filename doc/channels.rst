Poerava-SPCE channels and pin access
====================================

Every fakeram macro has all its signal pins on one vertical edge, on M4, and blocks M1 to M4 over its whole area. A pin
can therefore only be entered on M4 from the open core beside its pin edge, and no cell can stand over a macro. Each
macro is turned so that its pin edge faces a channel, and two macros share a channel, mirrored about it. Wires that
cross a macro do so on M5 to M7.

Tables and pictures marked *run H* were measured on the routed database of run H, the base layout of release 1.1, in
which the cost unit and the selector fill the east band and the window address generator keeps to its region under the
bank row (the floorplan document, section Regions). They come from placement and routing and must be measured again on
every new base layout. The other figures follow from the floorplan and the frozen outline.

Channels
--------

The north row holds the sums pair and the four bank pairs. At the minimum bank channel of 12 um it needs 233.2 um (the
floorplan document, section Macros). The frozen core is 263.628 um wide, and the floorplan stage shares the 30.4 um
left over among the four bank channels in whole sites, 7.56 um each. Every bank channel is therefore 19.56 um between
pin edges. The 2 um halo on each side has no rows, which leaves 15.56 um of rows, 44.16 um tall (two halves of 21.6 um
and the gap between them).

.. list-table:: Channels and gaps (floorplan)
   :header-rows: 1

   * - space
     - between
     - x (um)
     - width (um)
     - rows (um)
   * - bank channel 0, 1, 2, 3
     - banks 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - from 64.32, 119.32, 174.32, 229.32
     - 19.56
     - 15.56 x 44.16
   * - CTU channel 0, 1
     - the two macros of source half 0, of half 1
     - from 18.88, 64.32
     - 10.00
     - 6.00 x 84.00
   * - sums channel
     - the two sums macros
     - from 18.88
     - 10.00
     - 6.00 x 42.00
   * - gap between the halves of a bank
     - half 0 (below) and half 1
     - y 167.52 to 168.48
     - 0.96 (20 M4 tracks)
     - none
   * - backs of neighbouring pairs
     - banks 1 and 2, 3 and 4, 5 and 6
     - from 100.60, 155.60, 210.60
     - 2.00
     - none
   * - CTU top to the bank row
     - the west band and the north row
     - y 131.86 to 145.92
     - 14.06
     - full width

The window line comes out of the macros of the half being read, 64 bits a bank. In each channel a 2:1 half-select (one
AO32 cell a bit) sits just outside the halo, at a median of 2.4 um from the pin edge in run H, so only one wire per line
bit leaves the pin edge. Behind it is the line register, which keeps columns 0 to 15 of the line's three rows (480 bits
of the 512). The floorplan document (section Macros) has the bank channels carry a 512-bit broadcast south. In the RTL
the line stops at the line register, and the row select passes one 160-bit row a cycle to the row broadcast register
(the specification, section Round timeline). Only those 160 wires leave the row, to the three horizontal filter banks
(the specification, section Lanes). The fill register sits in the channels too, and each of its bits drives the write
data of four macros (banks b and b + 4, both halves).

.. list-table:: Contents of the bank channels (run H)
   :header-rows: 1

   * - channel
     - cells
     - rows filled
     - half-select
     - line register
     - fill register
     - row register
     - filter bank registers
     - other
   * - 0
     - 2,317
     - 58%
     - 128
     - 87
     - 0
     - 0
     - 0
     - source sums, 506 registers
   * - 1
     - 3,355
     - 69%
     - 118
     - 129
     - 128
     - 72
     - 148
     - fill control, write address, line and row clock gates, 25 window-slot registers of job control
   * - 2
     - 3,039
     - 63%
     - 118
     - 122
     - 128
     - 74
     - 211
     - fill clock gate
   * - 3
     - 1,637
     - 42%
     - 116
     - 113
     - 0
     - 0
     - 321
     -

Of the 1,024 read pins, the 32 bits that no row uses (bank 2 bits 41:32, bank 5 bits 19:10 and bank 7 bits 63:52, in
both halves) drive nothing. Their 64 pins are on nets without wire. In run H the three filter banks stand side by side
below the bank row, each north of its own lanes and reaching into one channel: bank 2 (lanes 2, 4 and 7) from x 95 to
136, with 148 registers in channel 1, bank 0 (lanes 0, 3 and 5) from x 148 to 190, with 151 in channel 2, and bank 1
(lanes 1 and 6) from x 196 to 235, with 321 in channel 3, next to the east band. The lanes fill the south of the block
below them. The row broadcast nets run a median of 62 um (at most 104 um), mostly on M4 (25%), M5 (24%) and M3 (20%),
and none of that wire lies over macros. The CTU channels hold part of the source fill register and of the source sums
logic, 94 registers of the lanes' source delay buffer, 80 of filter bank 2 and the job control registers that keep the
block position. The seven channels are 42% to 69% filled with cells, against 62% for all the rows of the block. In run
F they were 90% to 98% filled and held about 1,830 filter bank registers, against 680 now.

.. list-table:: Track use by layer (run H, wire length x pitch / area, power straps not counted)
   :header-rows: 1

   * - area
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - bank channels
     - 11%
     - 27%
     - 23%
     - 31%
     - 25%
     - 23%
   * - CTU channels
     - 7%
     - 17%
     - 14%
     - 21%
     - 8%
     - 13%
   * - over the bank macros
     -
     -
     - 0%
     - 3%
     - 30%
     - 4%
   * - over the CTU macros
     -
     -
     - 0%
     - 4%
     - 17%
     - 2%
   * - gaps between the halves of a bank
     - 8%
     - 0%
     - 32%
     - 4%
     - 41%
     - 6%

The traffic across the row runs on M6 over the banks. Of the 34 mm of wire over the 16 banks in run H, 78% is on M6 and
60% is fill data, which goes from channels 1 and 2 to all four pairs. The line register outputs on their way to the row
register take 18% and the filter banks 6%. The row broadcast does not cross the banks. It leaves channels 1 and 2
southwards and reaches the filter banks below the row. The macro addresses, which the address muxes in channel 1 drive
to banks 0 to 3 and those in channel 2 to banks 4 to 7, take 2%.

.. figure:: images/channels_north_row.png

   North row and the top of the west band in run H: macros (green), halos (black) and the placed cells of the
   channels. The darker box on the right is the top of the east band. The red box under the middle of the row is the
   row-clamping room, kept by placement blockages, which takes all but the lowest three rows of the window address
   region.

.. figure:: images/channels_north_row_m5.png

   M5 wires over the same area in run H. The vertical traffic gathers in the channels: the sums channel, the four
   bank channels and, below channel 0, the CTU channel of source half 1. The boxes are the east band and the
   row-clamping room.

Pin access at the macros
------------------------

A 128x64 macro has 138 signal pins on its pin edge, 0.144 um apart (every third M4 track): read data in the lower
9.1 um, write data above it, then address, write enable, chip enable and clock at the top. A bank channel faces 552
pins. The router enters each pin on M4 from the channel side, runs M4 into the halo and leaves it there by a via, down
to M3 or up to M5.

.. list-table:: Pin access at the 16 bank macros (run H)
   :header-rows: 1

   * - pins
     - count
     - M4 run (um), median (max)
     - down to M3
     - up to M5 or above
     - nearest cell
   * - read data
     - 960 routed, 64 open
     - 2.11 (14.38)
     - 603
     - 357
     - half-select, 2.4 um from the edge
   * - write data
     - 1,024
     - 0.21 (5.60)
     - 417
     - 607
     - repeaters, in the macro's own channel for 538 pins
   * - address
     - 112
     - 0.25 (19.44)
     - 18
     - 94
     - repeaters
   * - write and chip enable
     - 32
     - 0.23 and 0.17 (2.85)
     - 7
     - 25
     - repeaters
   * - clock
     - 16
     - 2.19 (4.16)
     - 13
     - 3
     - the macro's own clock buffer, 2.7 um from the edge

Read data mostly stays low and reaches its half-select through the halo. Write data and addresses mostly go up at once,
because they arrive over the banks on M6. The two halves of a bank stand 0.96 um apart, so the top pin of the lower half
(clock) and the bottom pin of the upper half (read bit 0) are 1.25 um apart and both can be entered on M4. The gap has
no rows, but the router uses its 20 M4 tracks as an east-west passage on M2 and M4 between a channel and the backs of
the pair. In run H the gaps of banks 3 and 4, on either side of the middle, carry 12 and 15 full-width M4 tracks, those
of banks 1 and 2 eight, the others at most four, and bank 7 at the east end none.

.. figure:: images/channels_pin_access.png

   M4 alone at the west pin edge of bank 3 in run H, 30 x 12 um: the channel's cells on the left, pin escapes across the
   halo, the two halves of the bank with the gap between them, and the 2 um back gap to bank 4 on the right.

Pins and their paths
--------------------

The pins stand on the edges that the floorplan document gives (section Pins), on M5 north and south and on M6 east and
west. Within those ranges the pin placer chooses the places by its own wire length, so they move with the placement,
and it orders the bits of a bus by wire length, not by index. Every bus below is therefore in groups and not in bit
order within a group.

.. list-table:: Pins (run H)
   :header-rows: 1

   * - interface
     - edge, layer
     - place along the edge (um)
     - step (um)
   * - ``ref_data``
     - north, M5
     - bits 127:0 over channel 1 (x 123.5 to 135.7), bits 255:128 over channel 2 (x 176.9 to 189.6)
     - 0.096
   * - ``ref_valid``, ``ref_ready``
     - north, M5
     - x 177.9, 178.0
     -
   * - ``job_data``
     - west, M6
     - bits 49:0 at y 21.3 to 45.6, bits 63:50 (``window_row``, unread in the base revision) at y 7.8 to 9.4
     - 0.128
   * - ``job_valid``, ``job_ready``
     - west, M6
     - y 45.8, 44.2
     -
   * - ``src_data``
     - west, M6
     - y 78.5 to 131.8 in five groups, over the CTU macros
     - 0.128
   * - ``src_valid``, ``src_ready``
     - west, M6
     - y 113.9, 112.7
     -
   * - ``res_data``
     - east, M6
     - y 38.5 to 82.3 in two groups
     - 0.256
   * - ``res_valid``, ``res_ready``
     - east, M6
     - y 40.3, 40.1
     -
   * - ``apb_*``
     - south, M5
     - x 100.4 to 107.1, with the unused ``apb_paddr[1:0]`` and ``apb_pwdata[31:24]`` at x 16.1 to 17.0
     - 0.096
   * - ``clk``
     - south, M5
     - x 3.2, 1 um from the core's southwest corner
     -
   * - ``rst_n``, ``presetn``, ``pclk``
     - south, M5
     - x 15.8, 15.9, 16.0
     -
   * - ``scan_en``
     - south, M5
     - x 127.4
     -
   * - ``scan_in[k]``, ``scan_out[k]``
     - south, M5
     - one pair in the strip of chain k, x 13.4 to 254.4
     - about 16

For each pin the nets were followed through the port buffer and any repeaters to the first other cell. The table gives
the Manhattan distance from the pin to that cell, the wire routed on the way, and their ratio for single-load paths.

.. list-table:: Paths from the pins to the first logic (run H)
   :header-rows: 1

   * - interface
     - first logic
     - distance (um), median (max)
     - routed (um), median (max)
     - ratio, median (max)
     - main layers
     - over macros
   * - ``ref_data``
     - fill register, channels 1 and 2
     - 9.7 (16.1)
     - 18.4 (35.2)
     - 1.90 (4.05)
     - M3 37%, M5 26%, M2 18%
     - 0%
   * - ``job_data[49:0]``
     - job control's input register, bits 41:0 at x 13 to 15, y 21 to 43, bits 49:42 in CTU channel 1
     - 14.1 (135.8)
     - 13.9 (138.9)
     - 0.98 (1.18)
     - M6 25%, M2 25%, M5 19%
     - 25%
   * - ``src_data``
     - source fill register, x 3 to 23, y 53 to 138
     - 25.2 (50.4)
     - 30.6 (59.5)
     - 1.16 (2.13)
     - M6 43%, M3 21%, M5 19%
     - 37%
   * - ``res_data[81:0]``
     - selector output register, x 256 to 265, y 31 to 104
     - 14.1 (34.9)
     - 15.1 (42.4)
     - 1.06 (2.36)
     - M3 32%, M5 25%, M4 24%
     - 5%
   * - ``apb_*`` (71 used)
     - APB slave, x 115 to 222, y 3 to 16
     - 90.7 (132.4)
     - 92.5 (160.4)
     - 1.03 (1.28)
     - M4 49%, M6 23%, M2 18%
     - 0%
   * - ``scan_in``, ``scan_out``
     - first and last register of each chain
     - 22.0, 15.1 (138.8)
     - 23.9, 27.8 (142.0)
     - 1.10, 1.21 (5.50)
     - M4, then M2 and M6
     - 0%

The handshakes run from 4.1 um (``ref_valid``) to 191.8 um (``job_ready``) of wire, at most 1.22 times their
distance. ``ref_ready`` is driven from channel 1 and runs 42 um east on M6 in the north pin margin, north of banks 3
and 4 rather than over them, to its pin above channel 2. ``res_data[95:82]`` are driven by tie cells near the pins. The
reset pins reach their synchronizers in 23 um (``rst_n``) and 20 um (``presetn``). ``clk`` drives a BUFx24 root about
5 um from its pin and ``pclk`` one about 18 um from its pin. The clock nets above the leaves (those that drive no
register, clock gate or macro) then run on M6 (5.8 mm), M7 (4.1 mm) and M5 (1.2 mm), with 0.13 mm below M5.

The source data reach their fill register over the CTU macros on M6 and M5, as the floorplan document intends. The job
pins stand below the CTU macros, and job control's input register now stands beside them, so bits 41:0 of the job word
(tag, vector difference and QP) meet their first logic within 18 um. Bits 49:42 (block position, source half and
last-job flag) run about 125 um north to the rest of that register in CTU channel 1, beside the source buffer.
``job_valid`` and ``job_ready`` still cross to job control's logic in the middle of the block, over 172 and 192 um of
wire.

The result paths are now short, because the selector's output register stands in the east band beside the result
pins. The east band of the floorplan document (section Regions) holds all 3,078 registers of the cost unit and the
selector and the rest of its group, 17,835 cells in all, and the window address region holds its 18 registers among
54 cells. No member of either group stands outside its region. The register file has moved east as well, next to the
band whose coefficients and constants it holds (its core-clock registers at x 221 to 233, its APB side at x 178 to
220). The APB pins stay at x 100 to 107, so their paths have grown from a median of 29 um in run F to 91 um.

What routing showed
-------------------

Global routing works to 75% of the track capacity on M2 to M7. In run H its first pass left 24 gcell edges over that
adjusted capacity by one track each, all with free tracks left, where run F's left 65. After the repairs the
incremental pass left 10 edges over by 10 tracks, again all with free tracks. Its log reports no overflow left to
reroute, where run F's incremental pass rerouted from an overflow of 2,406 and ended with 98 edges over. The congestion
report lists 10 gcells, each short of one horizontal track.

.. list-table:: Gcells over the adjusted capacity (run H, last global route)
   :header-rows: 1

   * - where
     - gcells
   * - pin edges of banks 3 and 4, at and just over the macro (6 or 8 horizontal tracks a gcell)
     - 7
   * - north pin margin above the pin edge of bank 4
     - 3

Both edges face the channels that hold the fill register, whose data cross the banks on M6. Channel 1 is the fullest
channel (69% of its rows) and holds half of the fill register, the line register, the row register, the address muxes
of banks 0 to 3 and part of filter bank 2. Over the whole block the routed wire is 886,024 um against 802,178 um of
half-perimeter length, a ratio of 1.10.

.. list-table:: Router violations by iteration (run H)
   :header-rows: 1

   * - stage
     - violations after each iteration
     - end
   * - routing
     - 10,044, 2,347, 853, 266, 129, 0, 0, 0
     - 0 after 8 iterations
   * - closing stage, 5,952 nets again after 2,584 hold buffers
     - 175, 23, 4, 2, 2, 0
     - 0 after 6 iterations

In the first iteration 8,525 of the 10,044 violations were M2 spacing. The router's log gives no place for them, and
its final report is empty. The wiring check after routing found no fault. The router leaves two M2 end-of-line
keep-out faults uncounted, and its own rule check on the final database places them between a VDD rail and the two
upper corners of the M2 obstruction over the row-clamping room (x 146.6 and 166.6, y 143.92). The change stage removes
that obstruction. Sign-off's routing check was not part of these measurements.

Measurement
-----------

The tables marked run H were read from its final database by a short odb script, which is not part of the flow. It
takes the macro boxes and orientations, counts the cells whose centres lie in each channel, clips every routed segment
to the channels, gaps and macros by layer, and follows each pin's nets through buffers and inverters to the first other
cell. For the wire over the banks it follows each net back through buffers and inverters to its source, and for the
regions it counts the members of each group that lie inside its box. The gcell and router figures are taken from the
route and closing stages' logs and the global route's congestion report, and the two uncounted faults from the
router's rule check of the final database. The pictures are openroad's save_image of the final DEF with the power nets
hidden, one routing layer at a time where wires are shown. A new base layout changes every run H table but leaves the
floorplan tables as they are.
