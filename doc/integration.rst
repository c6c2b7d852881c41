Poerava-SPCE integration notes
==============================

The block is delivered as one hard macro, ``spce``, of 267.948 x 192.24 um. Its signal pins are on M5 (north and south
edges) and M6 (east and west edges), and its supplies are the M9 straps. Every figure below is from the sign-off run
named in the README unless it says otherwise, and every figure that involves the SRAMs is an estimate, because the
fakeram macros have typical views only.

Views
-----

``make views`` writes the hand-off views into ``build/spce/views/`` from the final layout:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``spce.gds``
     - layout, with the standard cells' own layouts and the SRAMs as empty cells to be replaced by their layouts
   * - ``spce.lef``
     - abstract: pins, and blockages over every layer in use
   * - ``spce_SS.lib``, ``spce_FF.lib``
     - timing models of the functional mode, one corner each, written in separate sessions
   * - ``spce.v``
     - netlist without fill, tap and decap cells
   * - ``spce.spef``
     - parasitics of the final layout
   * - ``spce_func.sdc``, ``spce_shift.sdc``
     - constraints of each mode as the timer read them, with the port budgets resolved

The timing models are written without the port driving cells of the sign-off constraints, since the chip drives the
ports with its own cells.

Clocks
------

``clk`` enters at the southwest corner and ``pclk`` beside it on the south edge. The block's own tree reaches the
registers at these arrivals (run F, nominal delay, ``scripts/check_clock.tcl``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 246.9
     - 263.3
     - 302.9
   * - ``clk``
     - FF
     - 162.6
     - 178.0
     - 214.4
   * - ``pclk``
     - SS
     - 92.1
     - 94.0
     - 94.4
   * - ``pclk``
     - FF
     - 61.1
     - 62.7
     - 63.4

The port budgets of the specification count from the mean arrival. The chip must therefore balance its own registers
on each interface against that mean, as a source latency of the block's clock pin, and not against the pin itself.
Counted from the pin with no latency, ``ref_ready`` misses its 340 ps budget by about 177 ps at SS and the inputs miss
hold by up to 188 ps (design review S3).

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside the block
   * - job in
     - west
     - ``clk``
     - 272 ps
   * - reference fill
     - north
     - ``clk``
     - 340 ps
   * - source fill
     - west
     - ``clk``
     - 306 ps
   * - result out
     - east
     - ``clk``
     - 272 ps
   * - APB3
     - south
     - ``pclk``
     - 5 ns
   * - scan, resets
     - south
     - ``clk``, ``pclk``
     - 272 ps, one core period for the resets

The inputs are modelled as driven by a BUFx2 (clocks by a BUFx4) and the outputs as loaded with 4 fF. ``rst_n`` and
``presetn`` are asynchronous and may arrive at any time, since each enters a two-flop synchronizer.

Scan
----

There are 16 chains: chains 0 to 14 on ``clk`` (1,514 or 1,515 registers each) and chain 15 on ``pclk`` (76 registers),
with ``scan_in[i]`` and ``scan_out[i]`` on the south edge. ``scan_en`` must be 0 in functional mode. Shift runs at
200 MHz on both clocks, with the resets held asserted. Chains 4, 9 and 14 shift with an inversion between
``scan_in`` and ``scan_out``. ``make scan-sim`` checks every chain on the final netlist.

Power
-----

VDD and VSS are straps on M9, 1.6 um wide, one pair every 10.8 um over the whole height. The chip grid should join
every strap along its length. With the workload of the testbench the block takes about 228 mW at SS, of which 152 mW
is in the SRAMs, and its own static drop, fed over all its M9 straps, is 2.96% at the lambda macro on the east edge. The chip's
drop adds to it, and the block leaves almost nothing of the 3% limit to the chip's grid. This is open in the README.

Pins and channels
-----------------

The floorplan document gives the macro arrangement, the channels at the SRAM pins and the pin placement.
