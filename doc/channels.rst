Poerava-SPCE channels and pin access
====================================

Every fakeram macro has all its signal pins on one vertical edge, on M4, and blocks M1 to M4 over its whole area. A pin
can therefore only be entered on M4 from the open core beside its pin edge, and no cell can stand over a macro. Each
macro is turned so that its pin edge faces a channel, and two macros share a channel, mirrored about it. Wires that
cross a macro do so on M5 to M7.

Tables and pictures marked *run F* were measured on the routed database of run F, the layout of the RTL freeze that
passed sign-off (the run record "Sign-off: run F, the first SIGNOFF PASS"). They come from placement and routing and
must be measured again on every new base layout. The other figures follow from the floorplan and the frozen outline.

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
AO22 or AO32 cell a bit) sits just outside the halo, at a median of 2.7 um from the pin edge, so only one wire per line
bit leaves the pin edge. Behind it is the line register, which keeps columns 0 to 15 of the line's three rows (480 bits
of the 512). The floorplan document (section Macros) has the bank channels carry a 512-bit broadcast south. In the RTL
the line stops at the line register, and the row select passes one 160-bit row a cycle to the row broadcast register
(the specification, section Round timeline). Only those 160 wires leave the row, to the three horizontal filter banks
(the specification, section Lanes). The fill register sits in the channels too, and each of its bits drives the write
data of four macros (banks b and b + 4, both halves).

.. list-table:: Contents of the bank channels (run F)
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
     - 3,715
     - 92%
     - 128
     - 84
     - 0
     - 0
     - 287
     - source sums, 446 registers
   * - 1
     - 4,500
     - 98%
     - 118
     - 137
     - 127
     - 83
     - 381
     - fill control, write address
   * - 2
     - 4,222
     - 94%
     - 118
     - 127
     - 0
     - 74
     - 549
     - line and fill clock gates
   * - 3
     - 4,237
     - 96%
     - 116
     - 116
     - 129
     - 0
     - 615
     -

Of the 1,024 read pins, the 32 bits that no row uses (bank 2 bits 41:32, bank 5 bits 19:10 and bank 7 bits 63:52, in
both halves) drive nothing. Their 64 pins are on nets without wire. In run F filter bank 0 (lanes 0, 3 and 5) lies
under channels 2 and 3, bank 2 (lanes 2, 4 and 7) under channel 1, and bank 1 (lanes 1 and 6) in the southwest, below
the CTU macros and in their channels. Each lane was placed beside its filter bank. The row
broadcast nets run a median of 96 um (at most 207 um), mostly on M6 (32%), M5 (22%) and M7 (15%), and 21% of that wire
lies over macros. The CTU channels hold the source delay buffer of the lanes (about 690 registers), part of filter
bank 1 and the source fill register. All seven channels are 90% to 98% filled with cells, against 62% for all the
rows of the block.

.. list-table:: Track use by layer (run F, wire length x pitch / area, power straps not counted)
   :header-rows: 1

   * - area
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - bank channels
     - 18%
     - 39%
     - 40%
     - 43%
     - 36%
     - 29%
   * - CTU channels
     - 10%
     - 26%
     - 19%
     - 33%
     - 12%
     - 21%
   * - over the bank macros
     -
     -
     - 0%
     - 6%
     - 37%
     - 6%
   * - over the CTU macros
     -
     -
     - 0%
     - 5%
     - 17%
     - 4%
   * - gaps between the halves of a bank
     - 24%
     - 0%
     - 45%
     - 9%
     - 48%
     - 8%

The traffic across the row runs on M6 over the banks. Of the 46 mm of wire over the 16 banks in run F, half is fill
data, which goes from channels 1 and 3 to all four pairs. The line register outputs on their way to the row register
take 12%, the filter banks 10% and the row broadcast 8%. The macro addresses, which the address muxes in channel 1
drive to all 16 macros, take 2%.

.. figure:: images/channels_north_row.png

   North row and the top of the west band in run F: macros (green), halos (black) and the placed cells of the
   channels. The two darker boxes are the placement regions of the floorplan document.

.. figure:: images/channels_north_row_m5.png

   M5 wires over the same area in run F. The vertical traffic gathers in the channels: the sums channel, the four
   bank channels and, below channel 0, the CTU channel of source half 1.

Pin access at the macros
------------------------

A 128x64 macro has 138 signal pins on its pin edge, 0.144 um apart (every third M4 track): read data in the lower
9.1 um, write data above it, then address, write enable, chip enable and clock at the top. A bank channel faces 552
pins. The router enters each pin on M4 from the channel side, runs M4 into the halo and leaves it there by a via, down
to M3 or up to M5.

.. list-table:: Pin access at the 16 bank macros (run F)
   :header-rows: 1

   * - pins
     - count
     - M4 run (um), median (max)
     - down to M3
     - up to M5 or above
     - nearest cell
   * - read data
     - 960 routed, 64 open
     - 1.81 (6.08)
     - 575
     - 385
     - half-select, 2.7 um from the edge
   * - write data
     - 1,024
     - 0.26 (10.97)
     - 396
     - 628
     - repeaters, in the macro's own channel for 585 pins
   * - address
     - 112
     - 0.26 (3.36)
     - 18
     - 94
     - repeaters
   * - write and chip enable
     - 32
     - 0.53 and 0.25 (3.35)
     - 9
     - 23
     - repeaters
   * - clock
     - 16
     - 2.53 (4.20)
     - 13
     - 3
     - the macro's own clock buffer, 3.3 um from the edge

Read data mostly stays low and reaches its half-select through the halo. Write data and addresses mostly go up at once,
because they arrive over the banks on M6. The two halves of a bank stand 0.96 um apart, so the top pin of the lower half
(clock) and the bottom pin of the upper half (read bit 0) are 1.25 um apart and both can be entered on M4. The gap has
no rows, but the router uses its 20 M4 tracks as an east-west passage on M2 and M4 between a channel and the backs of
the pair. In run F the gaps of banks 3 to 6 carry 12 to 14 full-width M4 tracks, bank 7 at the east end none.

.. figure:: images/channels_pin_access.png

   M4 alone at the west pin edge of bank 3 in run F, 30 x 12 um: the channel's cells on the left, pin escapes across the
   halo, the two halves of the bank with the gap between them, and the 2 um back gap to bank 4 on the right.

Pins and their paths
--------------------

The pins stand on the edges that the floorplan document gives (section Pins), on M5 north and south and on M6 east and
west. The pin placer orders the bits of a bus by its own wire length, not by index, so every bus below is in groups and
not in bit order within a group.

.. list-table:: Pins (floorplan)
   :header-rows: 1

   * - interface
     - edge, layer
     - place along the edge (um)
     - step (um)
   * - ``ref_data``
     - north, M5
     - bits 127:0 except 90 over channel 1 (x 122.1 to 134.5), bits 255:128 and 90 over channel 3 (x 230.7 to 243.4)
     - 0.096
   * - ``ref_valid``, ``ref_ready``
     - north, M5
     - x 180.5, 180.9
     -
   * - ``job_data``
     - west, M6
     - bits 49:0 at y 39.5 to 45.8, bits 63:50 (``window_row``, unread in the base revision) at y 7.8 to 9.4
     - 0.128
   * - ``job_valid``, ``job_ready``
     - west, M6
     - y 39.2, 39.4
     -
   * - ``src_data``
     - west, M6
     - y 71.5 to 131.8 in five groups, over the CTU macros
     - 0.256
   * - ``src_valid``, ``src_ready``
     - west, M6
     - y 128.7, 123.7
     -
   * - ``res_data``
     - east, M6
     - y 96.1 to 140.9
     - 0.256
   * - ``res_valid``, ``res_ready``
     - east, M6
     - y 57.4, 57.3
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
     - one pair in the strip of chain k, x 13.4 to 239.7
     - about 16

For each pin the nets were followed through the port buffer and any repeaters to the first other cell. The table gives
the Manhattan distance from the pin to that cell, the wire routed on the way, and their ratio for single-load paths.

.. list-table:: Paths from the pins to the first logic (run F)
   :header-rows: 1

   * - interface
     - first logic
     - distance (um), median (max)
     - routed (um), median (max)
     - ratio, median (max)
     - main layers
     - over macros
   * - ``ref_data``
     - fill register, channels 1 and 3
     - 10.0 (20.4)
     - 15.5 (34.5)
     - 1.53 (4.84)
     - M3 37%, M5 26%, M4 19%
     - 0%
   * - ``job_data[49:0]``
     - job control, near x 153, y 46
     - 154.1 (174.2)
     - 156.8 (177.4)
     - 1.02 (1.04)
     - M6 50%, M4 36%
     - 6%
   * - ``src_data``
     - source fill register, x 3 to 26, y 68 to 138
     - 23.9 (61.4)
     - 31.8 (81.3)
     - 1.25 (3.03)
     - M6 42%, M5 19%, M3 19%
     - 36%
   * - ``res_data[81:0]``
     - selector output register, x 191 to 247, y 40 to 146
     - 120.8 (169.7)
     - 171.0 (227.5)
     - 1.41 (2.72)
     - M5 27%, M6 23%, M7 23%
     - 0%
   * - ``apb_*`` (71 used)
     - APB slave, x 111 to 134, y 2 to 10
     - 29.2 (38.5)
     - 31.8 (46.3)
     - 1.08 (2.30)
     - M4 43%, M6 24%
     - 0%
   * - ``scan_in``, ``scan_out``
     - first and last register of each chain
     - 14.4, 17.0 (151.3)
     - 19.5, 19.9 (238.5)
     - 1.26, 1.05 (2.56)
     - M4, then M6 and M7
     - 0%

The handshakes run from 5.7 um (``ref_valid``) to 203.5 um (``job_valid``) of wire, at most 1.26 times their
distance. ``ref_ready`` is driven from channel 1 and runs 53 of its 70 um over banks 3 and 4 to its pin above
channel 2. ``res_data[95:82]`` are driven by tie cells near the pins. The reset pins reach their synchronizers in 7 um
(``rst_n``) and 3 um (``presetn``). ``clk`` and ``pclk`` each drive a BUFx24 root about 5 um from the pin, and the
clock nets above the leaves then run on M6 (4.6 mm), M7 (3.6 mm) and M5 (0.8 mm), with under 0.1 mm below M5.

The source data reach their fill register over the CTU macros on M6 and M5, as the floorplan document intends. The job
pins stand below the CTU macros, and the job data go 150 um east on M6 and M4, because job control was placed near the
middle of the block (its registers around x 144, y 73). The result paths are the longest, because the selector's output
register lies 35 to 170 um from the result pins. The east band of the floorplan document (section Regions) held none
of the cost unit's and selector's 3,076 registers in run F, and the window address region none of its 18. Both groups
had their members at the floorplan stage (3,078 and 18) and had lost them after placement, where every register is
replaced by its scan flop under the same name.

What routing showed
-------------------

Global routing works to 75% of the track capacity on M2 to M7. In run F its first pass left 65 gcell edges over that
adjusted capacity by one track each, all with free tracks left. After the repairs the incremental pass left 98 edges
over by 98 tracks, again all with free tracks. Its report lists 95 gcells, 93 of them short of horizontal tracks, 92 by
one track and 3 by two.

.. list-table:: Gcells over the adjusted capacity (run F, last global route)
   :header-rows: 1

   * - where
     - gcells
   * - bank channel 1
     - 28
   * - pin edges of banks 3, 4 and 6, over the macro (6 horizontal tracks a gcell, M6 only)
     - 39
   * - north pin margin above the pin edges of banks 3 and 4
     - 13
   * - bank channel 3
     - 12
   * - elsewhere
     - 3

The worst three gcells are in channel 3 at (234.3, 168.2) and (239.4, 169.9), level with the gap between the halves,
and in the pin margin at (173.9, 189.8) above the pin edge of bank 4. Channel 1 is the fullest channel (98% of its rows)
and holds the fill register, the line register, the row register and the address muxes. Over the whole block the
routed wire is 867,164 um against 780,829 um of half-perimeter length, a ratio of 1.11.

.. list-table:: Router violations by iteration (run F)
   :header-rows: 1

   * - stage
     - violations after each iteration
     - end
   * - routing
     - 13,491, 3,701, 1,391, 566, 254, 0, 0
     - 0 after 9 iterations
   * - closing stage, 7,131 nets again after 3,178 hold buffers
     - 500, 132, 90, 50, 23, 1, 0
     - 0

In the first iteration 10,428 of the 13,491 violations were M2 spacing. The router's log gives no place for them, and
its final report is empty. The wiring check found no fault, and sign-off's routing check found no violation.

Measurement
-----------

The tables marked run F were read from its final database by a short odb script, which is not part of the flow. It
takes the macro boxes and orientations, counts the cells whose centres lie in each channel, clips every routed segment
to the channels, gaps and macros by layer, and follows each pin's nets through buffers and inverters to the first other
cell. The gcell and router figures are taken from the route and closing stages' logs and the global route's congestion
report. The pictures are openroad's save_image of the final DEF with the power nets hidden, one routing layer at a time
where wires are shown. A new base layout changes every run F table but leaves the floorplan tables as they are.
