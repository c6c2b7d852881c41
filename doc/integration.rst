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
     - 244.9
     - 262.9
     - 278.3
     - 33.4
   * - ``clk``
     - SS
     - row clamping
     - 244.9
     - 263.1
     - 278.4
     - 33.4
   * - ``clk``
     - FF
     - base
     - 163.4
     - 176.6
     - 190.6
     - 27.2
   * - ``clk``
     - FF
     - row clamping
     - 163.2
     - 176.7
     - 190.7
     - 27.5
   * - ``pclk``
     - SS
     - base
     - 102.1
     - 125.0
     - 125.9
     - 23.8
   * - ``pclk``
     - SS
     - row clamping
     - 102.5
     - 125.6
     - 126.6
     - 24.1
   * - ``pclk``
     - FF
     - base
     - 71.1
     - 86.9
     - 87.8
     - 16.7
   * - ``pclk``
     - FF
     - row clamping
     - 71.3
     - 87.3
     - 88.3
     - 17.0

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

.. list-table:: Sign-off's reference arrivals, base, run K (ps)
   :header-rows: 1

   * - clock
     - corner
     - early
     - mean
     - late
   * - ``clk``
     - SS
     - 241.7
     - 261.8
     - 281.7
   * - ``clk``
     - FF
     - 165.4
     - 177.7
     - 190.1
   * - ``pclk``
     - SS
     - 116.9
     - 126.3
     - 135.7
   * - ``pclk``
     - FF
     - 82.6
     - 88.9
     - 95.3

``make check-views`` and ``make check-views-eco`` judge the models against sign-off. Each model is timed as the chip
will time it, in a test top with a BUFx2 on every input, a BUFx4 on each clock and 4 fF on every output, and with the
budgets counted from sign-off's reference register at the arrivals above. Every port's setup and hold slack is then
compared with sign-off's own. Sign-off lists each end with its worst start only, so an input whose every end has a
worse start is missing from its list (45 inputs at SS, mostly APB setup), and the session that wrote the model gives
that input's slack. The layout tool's timer in that session is never more than 0.2 ps better off than sign-off on the
same extraction, though on some cells it is a few ps slower. A model more than 10 ps optimistic on any port fails. On
run K every port of both revisions is within 1.3 ps on the optimistic side, none of the 2,380 arcs of the base and the
2,436 of the revision over the bar:

.. csv-table:: Models against sign-off, run K (ps; model's slack less sign-off's, positive if optimistic)
   :header: "interface", "corner", "revision", "ports", "worst port", "model", "sign-off", "difference", "least"

   "job in", "SS", "base", 52, "``job_data[49]`` setup", 93.6, 93.0, 0.6, "−2.0 (``job_data[8]`` hold)"
   "job in", "SS", "row clamping", 66, "``job_data[51]`` setup", 186.2, 185.5, 0.7, "−2.0 (``job_data[8]`` hold)"
   "job in", "FF", "base", 52, "``job_data[44]`` setup", 243.3, 243.0, 0.3, "−1.9 (``job_data[14]`` hold)"
   "job in", "FF", "row clamping", 66, "``job_data[63]`` hold", 48.1, 47.8, 0.3, "−1.8 (``job_data[14]`` hold)"
   "reference fill", "SS", "base", 258, "``ref_valid`` setup", 25.1, 24.6, 0.4, "−0.4 (``ref_ready`` setup)"
   "reference fill", "SS", "row clamping", 258, "``ref_data[102]`` setup", 76.8, 76.4, 0.5, "−0.5 (``ref_ready`` setup)"
   "reference fill", "FF", "base", 258, "``ref_valid`` setup", 153.0, 152.7, 0.3, "−0.1 (``ref_ready`` setup)"
   "reference fill", "FF", "row clamping", 258, "``ref_valid`` setup", 152.7, 152.4, 0.2, "−0.4 (``ref_ready`` setup)"
   "source fill", "SS", "base", 130, "``src_data[88]`` hold", 85.3, 84.1, 1.3, "−5.5 (``src_valid`` hold)"
   "source fill", "SS", "row clamping", 130, "``src_data[88]`` hold", 85.5, 84.2, 1.3, "−5.5 (``src_valid`` hold)"
   "source fill", "FF", "base", 130, "``src_data[88]`` hold", 27.0, 25.9, 1.1, "−3.2 (``src_valid`` hold)"
   "source fill", "FF", "row clamping", 130, "``src_data[88]`` hold", 26.3, 25.2, 1.1, "−3.2 (``src_valid`` hold)"
   "result out", "SS", "base", 84, "``res_ready`` setup", 21.4, 21.0, 0.4, "−9.8 (``res_ready`` hold)"
   "result out", "SS", "row clamping", 84, "``res_ready`` setup", 22.2, 21.8, 0.4, "−9.4 (``res_ready`` hold)"
   "result out", "FF", "base", 84, "``res_ready`` setup", 193.9, 193.6, 0.2, "−2.8 (``res_ready`` hold)"
   "result out", "FF", "row clamping", 84, "``res_ready`` setup", 193.1, 192.9, 0.2, "−3.2 (``res_ready`` hold)"
   "APB3", "SS", "base", 71, "``apb_paddr[9]`` setup", 4415.2, 4414.6, 0.7, "−0.3 (``apb_paddr[10]`` hold)"
   "APB3", "SS", "row clamping", 71, "``apb_paddr[9]`` setup", 4415.1, 4414.5, 0.7, "−0.3 (``apb_paddr[10]`` hold)"
   "APB3", "FF", "base", 71, "``apb_paddr[9]`` hold", 68.0, 67.6, 0.4, "−0.5 (``apb_paddr[10]`` hold)"
   "APB3", "FF", "row clamping", 71, "``apb_paddr[9]`` hold", 68.0, 67.5, 0.4, "−0.5 (``apb_paddr[10]`` hold)"

What remains is listed here with its cause:

- The most optimistic arcs are the hold arcs of ``src_data`` at SS (1.3 ps). A pin's wire is given to the model as a
  pin capacitance, so the chip's driver sees that load in full and the model adds the wire's own delay on top. The
  model's arcs into the result clock gate's enable are right: on run G, with the port's other ends turned off, it gave
  100.7 ps of setup and 143.7 ps of hold slack at that gate, and sign-off gave 99.0 and 142.0.
- Some inputs are a few ps pessimistic (``src_valid`` 5.5 ps and ``res_ready`` 9.8 ps in hold at SS), where the
  layout tool's timer, which writes the model, takes a cell's arc slower than sign-off does (on run G an AO331x1 on
  ``res_ready``'s path to the result queue took 46.0 ps against 42.2).
- The row-clamping revision's one multicycle path starts and ends at registers inside the block, and no exception
  touches a port, so the chip's timing needs none for either revision. Its ``job_data[63:50]`` go into registers with
  the budget of every job input and lie within 0.7 ps of sign-off.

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
     - 1,495 to 1,534 on ``clk``, 76 on ``pclk``
     - 0, 2, 5, 6, 7, 8, 9, 13 and 14
   * - row clamping
     - as the base, except chains 5, 6, 7, 8, 9, 11, 12, 13 and 14 (1,513, 1,523, 1,509, 1,517, 1,515, 1,508, 1,524,
       1,524 and 1,519)
     - 0, 2, 5, 6, 7, 8, 9 and 14

Power
-----

VDD and VSS are straps on M9, 1.6 um wide, one pair every 10.8 um from the west edge of the core to the east edge. The
chip grid should join every strap along its length. With the workload of the testbench the block takes about 218 mW at
SS, of which 152 mW is in the SRAMs. Its own static drop, fed over all its M9 straps, is 1.58% on VDD and 1.38% on VSS
(run K; 1.53% and 1.37% in the revision), at the top of the core under the bank row, so the chip's grid may drop
1.4% more before the 3% limit is reached.

Revisions
---------

The row-clamping revision adds the ``HEIGHT`` register and the clamp of the interface document (section Row clamping)
and is otherwise the base. Its layout is run K's with 191 cells added and 10 moved (sign-off's ``frozen`` and
``goals`` figures). The outline, pins, macros, power grid and clock tree are the base's, so the LEF, the pin
positions and the clock figures above hold for both, and a chip that has placed the base takes the revision unchanged.
What differs for the chip:

- ``job_data[63:50]`` is read, into registers, with the same budget as the other job inputs and no path exception.
- A job is transferred at the earliest in its fourth cycle at the port (the base: its third), and none in the third
  and fourth cycles after the core performs a write to ``HEIGHT``. ``job_ready`` stays a one-cycle pulse, and a
  sustained workload runs at the base's cycles a job (interface document, sections Job acceptance and Row clamping).
- ``HEIGHT`` at 0x020 reads and writes in the revision, at any time, and gives an error in the base.
- Chains 5, 6, 7, 8, 9, 11, 12, 13 and 14 are 4, 4, 4, 6, 2, 6, 12, 7 and 2 registers longer, and chain 13 loses
  its inversion.

Pins and channels
-----------------

The floorplan document gives the macro arrangement, the channels at the SRAM pins and the pin placement, and the note on
the channel and pin-access decisions how the wires reach them.
