Poerava-SPCE integration notes
==============================

The block is delivered as one hard macro, ``spce``, of 267.948 x 192.24 um. Its signal pins are on M5 (north and south
edges) and M6 (east and west edges), and its supplies are the M9 straps. Every figure below is from the sign-off run
named in the README unless it says otherwise, and every figure that involves the SRAMs is an estimate, because the
fakeram macros have typical views only.

Views
-----

The block comes in two revisions with the same outline, pins and views: the base, and the row-clamping revision, made
from the base's routed database by one ECO (section Revisions). ``make views`` writes the base's views into
``build/spce/views/`` and ``make views-eco`` the revision's into ``build/spce/views_eco/``. Both time the layout on
sign-off's own extraction of it (``build/signoff/spce/parasitics/`` and ``build/signoff/spce_eco/parasitics/``), so
they run after that layout's whole sign-off run, and they stop on a parasitics file of another layout.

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
     - parasitics of the final layout as the layout flow extracted them (the models and reports use sign-off's)
   * - ``spce_func.sdc``, ``spce_shift.sdc``
     - constraints of each mode as sign-off reads them, with the port drivers and with the port budgets counted from
       the register nearest the mean clock arrival; the revision's include its multicycle path, which starts and ends
       at registers inside the block
   * - ``timing_MODE_CORNER_setup.rpt``, ``timing_MODE_CORNER_hold.rpt``
     - the five worst setup and hold paths of each group, for ``func`` and ``shift`` at SS and FF
   * - ``timing_func_SS_ports.rpt``, ``timing_func_FF_ports.rpt``
     - the registers within 0.5 ps of the mean clock arrival with their early and late arrivals, and the worst setup
       and hold slack of every input, from the session that wrote the model

The timing models are written without the port driving cells of the sign-off constraints, since the chip drives the
ports with its own cells. The reports count an output's budget from the reference register's early arrival in setup
and its late one in hold, with a reconvergence credit, where sign-off takes the register's late arrival in setup and
its early one in hold without a credit. So their output paths show about 26 ps less setup and hold slack at SS than
sign-off's (on run G, ``job_ready``: 80.3 against 106.3 ps). Their input paths agree with sign-off's, apart from the few cells
that the layout tool's timer takes slower (section Timing model).

Clocks
------

``clk`` enters at the southwest corner and ``pclk`` beside it on the south edge. The port budgets below count from
the mean clock arrival at the block's registers, as sign-off counts them, and not from the clock pins. The chip balances
its own tree against the block's clock-pin insertion delay, taking the mean below as the latency of the block's clock
pin, so that its registers on each interface are clocked at the block's mean arrival. The earliest and latest sinks
bound what the chip sees inside the block. These are the figures to balance against (``make check-clock`` and
``make check-clock-eco``, one corner a session, nominal delay, rising edge). Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - revision
     - earliest sink (ps)
     - mean (ps)
     - latest sink (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - base
     - 254.9
     - 263.1
     - 287.7
     - 32.8
   * - ``clk``
     - SS
     - row clamping
     - 254.9
     - 263.2
     - 287.7
     - 32.8
   * - ``clk``
     - FF
     - base
     - 167.1
     - 177.4
     - 194.6
     - 27.5
   * - ``clk``
     - FF
     - row clamping
     - 167.1
     - 177.5
     - 194.6
     - 27.5
   * - ``pclk``
     - SS
     - base
     - 116.0
     - 118.6
     - 119.5
     - 3.5
   * - ``pclk``
     - SS
     - row clamping
     - 116.1
     - 118.8
     - 119.6
     - 3.6
   * - ``pclk``
     - FF
     - base
     - 78.9
     - 81.3
     - 82.8
     - 3.9
   * - ``pclk``
     - FF
     - row clamping
     - 78.9
     - 81.4
     - 83.1
     - 4.2

The clock gates pass the clock in both modes, so the tree is the same. ``make check-clock`` also prints, for
information, the worst port slack counted from the pins with no outside latency. A chip that balanced against the pin
rather than the mean would see those misses, which are of the order of the insertion delay.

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

Timing model
------------

The Liberty models count every arc from the clock pin, with the block's tree inside. The ``clk`` and ``pclk`` pins
carry the tree as minimum and maximum clock tree path arcs at nominal delay, so the chip's tree builder sees each pin as
a sink with that latency. These arcs include the clock gates and SRAMs, and so span more than the registers in section
Clocks. The setup, hold and clock-to-output arcs of the ports all contain the tree as well.

The other arcs carry the block's own on-chip variation: 5% early and late, and 10% on the SRAMs. The checks come
out of the model writer with it, and its clock-to-output arcs, which it writes at nominal delay, are scaled by the
ratio of each output's derated arrival to its nominal one (1.05 late and 0.95 early). The chip should therefore leave
the model's cell out of its own derates (a derate of 1.0 on that library cell), or the block's paths are derated
twice.

The port budgets count from the register nearest the mean clock arrival, and sign-off takes that register's late
arrival in setup and its early one in hold, for inputs and outputs alike. A chip that clocks its interface registers
one mean insertion after the block's clock pin (section Clocks), under its own on-chip variation, sees about the same.

.. list-table:: Sign-off's reference arrivals, base, run H (ps)
   :header-rows: 1

   * - clock
     - corner
     - early
     - mean
     - late
   * - ``clk``
     - SS
     - 240.0
     - 259.8
     - 279.6
   * - ``clk``
     - FF
     - 163.8
     - 176.6
     - 189.5
   * - ``pclk``
     - SS
     - 111.2
     - 119.8
     - 128.4
   * - ``pclk``
     - FF
     - 77.0
     - 82.7
     - 88.4

``make check-views`` and ``make check-views-eco`` judge the models against sign-off. Each model is timed as the chip
will time it, in a test top with a BUFx2 on every input, a BUFx4 on each clock and 4 fF on every output, and with the
budgets counted from sign-off's reference register at the arrivals above. Every port's setup and hold slack is then
compared with sign-off's own. Sign-off lists each end with its worst start only, so an input whose every end has a
worse start is missing from its list (45 inputs at SS, mostly APB setup), and the session that wrote the model gives
that input's slack. The layout tool's timer in that session is never more than 0.2 ps better off than sign-off on the
same extraction, though on some cells it is a few ps slower. A model more than 10 ps optimistic on any port fails. On
run H every port of both revisions is within 1.3 ps on the optimistic side (run G: 2.0 ps). The revision's rows of the
job port are release 1.2's layout; its other rows are release 1.1's, and release 1.2's comparison found none of its
2,436 arcs over the bar and none more than 1.3 ps optimistic:

.. csv-table:: Models against sign-off, run H (ps; model's slack less sign-off's, positive if optimistic)
   :header: "interface", "corner", "revision", "ports", "worst port", "model", "sign-off", "difference", "least"

   "job in", "SS", "base", 52, "``job_valid`` setup", 164.2, 163.7, 0.5, "−0.7 (``job_data[42]`` hold)"
   "job in", "SS", "row clamping", 66, "``job_data[52]`` setup", 182.5, 181.9, 0.5, "−0.7 (``job_data[42]`` hold)"
   "job in", "FF", "base", 52, "``job_data[47]`` setup", 259.5, 259.2, 0.3, "−0.2 (``job_data[11]`` hold)"
   "job in", "FF", "row clamping", 66, "``job_data[51]`` setup", 272, 233.1, 232.8, "−0.2 (``job_data[10]`` hold)"
   "reference fill", "SS", "base", 258, "``ref_data[172]`` hold", 84.9, 84.4, 0.5, "−0.2 (``ref_ready`` setup)"
   "reference fill", "SS", "row clamping", 258, "``ref_data[176]`` hold", 84.6, 84.1, 0.5, "−0.2 (``ref_ready`` setup)"
   "reference fill", "FF", "base", 258, "``ref_data[183]`` hold", 28.7, 28.4, 0.3, "−0.2 (``ref_ready`` setup)"
   "reference fill", "FF", "row clamping", 258, "``ref_data[183]`` hold", 28.8, 28.5, 0.3, "−0.1 (``ref_ready`` setup)"
   "source fill", "SS", "base", 130, "``src_data[94]`` hold", 83.1, 81.8, 1.3, "−4.8 (``src_valid`` setup)"
   "source fill", "SS", "row clamping", 130, "``src_data[94]`` hold", 83.2, 81.9, 1.3, "−4.8 (``src_valid`` setup)"
   "source fill", "FF", "base", 130, "``src_data[94]`` hold", 23.3, 22.3, 1.0, "−3.1 (``src_valid`` setup)"
   "source fill", "FF", "row clamping", 130, "``src_data[94]`` hold", 23.3, 22.4, 1.0, "−3.1 (``src_valid`` setup)"
   "result out", "SS", "base", 84, "``res_ready`` hold", 69.1, 68.9, 0.3, "−10.7 (``res_ready`` setup)"
   "result out", "SS", "row clamping", 84, "``res_ready`` hold", 69.3, 69.0, 0.3, "−10.7 (``res_ready`` setup)"
   "result out", "FF", "base", 84, "``res_data[62]`` hold", 82.7, 82.6, 0.2, "−3.9 (``res_ready`` setup)"
   "result out", "FF", "row clamping", 84, "``res_data[62]`` hold", 82.7, 82.5, 0.2, "−3.9 (``res_ready`` setup)"
   "APB3", "SS", "base", 71, "``apb_pwdata[5]`` setup", 4446.1, 4445.5, 0.7, "−0.5 (``apb_paddr[2]`` hold)"
   "APB3", "SS", "row clamping", 71, "``apb_pwdata[5]`` setup", 4446.0, 4445.4, 0.7, "−0.5 (``apb_paddr[2]`` hold)"
   "APB3", "FF", "base", 71, "``apb_pwrite`` setup", 4556.6, 4556.2, 0.4, "−0.3 (``apb_paddr[10]`` hold)"
   "APB3", "FF", "row clamping", 71, "``apb_pwrite`` setup", 4556.6, 4556.2, 0.4, "−0.3 (``apb_paddr[10]`` hold)"

What remains is listed here with its cause:

- ``res_ready`` is 0.3 ps optimistic in hold (1.9 ps on run G). Its pin's wire is given to the model as a pin
  capacitance, so the chip's driver sees that load in full and the model adds the wire's own delay on top. The
  selector of run H stands beside the result pins and the wire is short. The model's arcs into the result clock gate's
  enable are right: on run G, with the port's other ends turned off, it gave 100.7 ps of setup and 143.7 ps of hold
  slack at that gate, and sign-off gave 99.0 and 142.0.
- Some inputs are a few ps pessimistic (``src_valid`` 4.8 ps and ``res_ready`` 10.7 ps in setup at SS), where the
  layout tool's timer, which writes the model, takes a cell's arc slower than sign-off does (on run G an AO331x1 on
  ``res_ready``'s path to the result queue took 46.0 ps against 42.2).
- The row-clamping revision's one multicycle path starts and ends at registers inside the block, and no exception
  touches a port, so the chip's timing needs none for either revision. Its ``job_data[63:50]`` go into registers with
  the budget of every job input and lie within 0.5 ps of sign-off (release 1.2).

Scan
----

There are 16 chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, with ``scan_in[i]`` and ``scan_out[i]`` on
the south edge. ``scan_en`` must be 0 in functional mode. Shift runs at 200 MHz on both clocks, with the resets held
asserted. ``make scan-sim`` and ``make scan-sim-eco`` trace and shift every chain of each revision's final netlist.

.. list-table::
   :header-rows: 1

   * - revision
     - chain lengths
     - chains with an inversion from ``scan_in`` to ``scan_out``
   * - base
     - 1,514 or 1,515 on ``clk``, 76 on ``pclk``
     - 4, 9 and 14
   * - row clamping
     - as the base, except chains 2, 3, 5, 6, 7, 8, 12 and 13 (1,519, 1,515, 1,515, 1,520, 1,517, 1,518, 1,527 and
       1,528)
     - 2, 3, 4, 5, 7, 9, 12 and 14

Power
-----

VDD and VSS are straps on M9, 1.6 um wide, one pair every 10.8 um from the west edge of the core to the east edge. The
chip grid should join every strap along its length. With the workload of the testbench the block takes about 226 mW at
SS, of which 152 mW is in the SRAMs. Its own static drop, fed over all its M9 straps, is 1.39% on VDD and 1.67% on VSS
(run H; 1.37% and 1.66% in the revision), at the top of the core and under the bank row, so the chip's grid may drop
1.3% more before the 3% limit is reached.

Revisions
---------

The row-clamping revision adds the ``HEIGHT`` register and the clamp of the interface document (section Row clamping)
and is otherwise the base. Its layout is run H's with 181 cells added and none moved (sign-off's ``frozen`` and
``goals`` figures). The outline, pins, macros, power grid and clock tree are the base's, so the LEF, the pin
positions and the clock figures above hold for both, and a chip that has placed the base takes the revision unchanged.
What differs for the chip:

- ``job_data[63:50]`` is read, into registers, with the same budget as the other job inputs and no path exception.
- A job is transferred at the earliest in its fourth cycle at the port (the base: its third), and none in the third
  and fourth cycles after the core performs a write to ``HEIGHT``. ``job_ready`` stays a one-cycle pulse, and a
  sustained workload runs at the base's cycles a job (interface document, sections Job acceptance and Row clamping).
- ``HEIGHT`` at 0x020 reads and writes in the revision, at any time, and gives an error in the base.
- Chains 2, 3, 5, 6, 7, 8, 12 and 13 are 5, 1, 1, 6, 3, 4, 13 and 14 registers longer, and chains 2, 3, 5, 7 and 12
  gain an inversion.

Pins and channels
-----------------

The floorplan document gives the macro arrangement, the channels at the SRAM pins and the pin placement, and the note on
the channel and pin-access decisions how the wires reach them.
