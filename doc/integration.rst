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
       the register nearest the mean clock arrival; the revision's include its two multicycle paths
   * - ``timing_MODE_CORNER_setup.rpt``, ``timing_MODE_CORNER_hold.rpt``
     - the five worst setup and hold paths of each group, for ``func`` and ``shift`` at SS and FF
   * - ``timing_func_SS_ports.rpt``, ``timing_func_FF_ports.rpt``
     - the registers within 0.5 ps of the mean clock arrival with their early and late arrivals, and the worst setup
       and hold slack of every input, from the session that wrote the model

The timing models are written without the port driving cells of the sign-off constraints, since the chip drives the
ports with its own cells. The reports count an output's budget from the reference register's early arrival in setup
and its late one in hold, with a reconvergence credit, where sign-off takes the register's late arrival in setup and
its early one in hold without a credit. So their output paths show about 26 ps less setup and hold slack at SS than
sign-off's (``job_ready``: 80.3 against 106.3 ps). Their input paths agree with sign-off's, apart from the few cells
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
     - 254.6
     - 263.7
     - 297.7
     - 43.1
   * - ``clk``
     - SS
     - row clamping
     - 254.9
     - 264.1
     - 298.0
     - 43.1
   * - ``clk``
     - FF
     - base
     - 163.0
     - 176.3
     - 207.0
     - 43.9
   * - ``clk``
     - FF
     - row clamping
     - 163.2
     - 176.6
     - 207.2
     - 44.0
   * - ``pclk``
     - SS
     - base
     - 91.6
     - 93.9
     - 94.7
     - 3.0
   * - ``pclk``
     - SS
     - row clamping
     - 91.5
     - 93.9
     - 94.7
     - 3.1
   * - ``pclk``
     - FF
     - base
     - 59.7
     - 61.4
     - 62.2
     - 2.5
   * - ``pclk``
     - FF
     - row clamping
     - 59.7
     - 61.4
     - 62.2
     - 2.6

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
a sink with that latency (at SS and a sharp clock edge, 233.6 to 290.2 ps on ``clk``; these include the clock gates and
SRAMs and so span more than the registers in section Clocks). At SS and sharp edges the setup arcs of the ``clk``
inputs are −97 to +41 ps, their hold arcs 78 to 200 ps and the clock-to-output arcs 384 to 540 ps, because all of them
contain the tree.

The other arcs carry the block's own on-chip variation: 5% early and late, and 10% on the SRAMs. The checks come
out of the model writer with it, and its clock-to-output arcs, which it writes at nominal delay, are scaled by the
ratio of each output's derated arrival to its nominal one (1.05 late and 0.95 early). The chip should therefore leave
the model's cell out of its own derates (a derate of 1.0 on that library cell), or the block's paths are derated
twice.

The port budgets count from the register nearest the mean clock arrival, and sign-off takes that register's late
arrival in setup and its early one in hold, for inputs and outputs alike. A chip that clocks its interface registers
one mean insertion after the block's clock pin (section Clocks), under its own on-chip variation, sees about the same.

.. list-table:: Sign-off's reference arrivals, base (ps)
   :header-rows: 1

   * - clock
     - corner
     - early
     - mean
     - late
   * - ``clk``
     - SS
     - 239.1
     - 258.5
     - 278.0
   * - ``clk``
     - FF
     - 160.9
     - 174.1
     - 187.3
   * - ``pclk``
     - SS
     - 86.5
     - 93.4
     - 100.3
   * - ``pclk``
     - FF
     - 57.3
     - 61.6
     - 65.9

``make check-views`` and ``make check-views-eco`` judge the models against sign-off. Each model is timed as the chip
will time it, in a test top with a BUFx2 on every input, a BUFx4 on each clock and 4 fF on every output, and with the
budgets counted from sign-off's reference register at the arrivals above. Every port's setup and hold slack is then
compared with sign-off's own. Sign-off lists each end with its worst start only, so an input whose every end has a
worse start is missing from its list (45 inputs at SS, mostly APB setup), and the session that wrote the model gives
that input's slack. The layout tool's timer in that session is never more than 0.2 ps better off than sign-off on the
same extraction, though on some cells it is a few ps slower. A model more than 10 ps optimistic on any port fails. On
run G every port of both revisions is within 2 ps on the optimistic side:

.. csv-table:: Models against sign-off, run G (ps; model's slack less sign-off's, positive if optimistic)
   :header: "interface", "corner", "revision", "ports", "worst port", "model", "sign-off", "difference", "least"

   "job in", "SS", "base", 52, "``job_data[11]`` setup", 98.9, 98.2, 0.8, "−0.8 (``job_data[43]`` hold)"
   "job in", "SS", "row clamping", 66, "``job_data[11]`` setup", 98.7, 97.8, 0.9, "−1361.2 (``job_data[50]`` setup)"
   "job in", "FF", "base", 52, "``job_data[10]`` hold", 61.6, 61.2, 0.4, "−0.3 (``job_data[43]`` hold)"
   "job in", "FF", "row clamping", 66, "``job_data[10]`` hold", 61.9, 61.6, 0.4, "−1360.5 (``job_data[50]`` setup)"
   "reference fill", "SS", "base", 258, "``ref_data[102]`` setup", 61.4, 60.9, 0.5, "−2.4 (``ref_valid`` hold)"
   "reference fill", "SS", "row clamping", 258, "``ref_data[102]`` setup", 61.2, 60.5, 0.6, "−2.4 (``ref_valid`` hold)"
   "reference fill", "FF", "base", 258, "``ref_data[102]`` setup", 196.2, 195.9, 0.3, "−1.7 (``ref_valid`` hold)"
   "reference fill", "FF", "row clamping", 258, "``ref_data[135]`` hold", 20.2, 19.9, 0.4, "−1.6 (``ref_valid`` hold)"
   "source fill", "SS", "base", 130, "``src_data[85]`` hold", 78.6, 77.5, 1.2, "−5.4 (``src_valid`` setup)"
   "source fill", "SS", "row clamping", 130, "``src_data[85]`` hold", 78.6, 77.4, 1.2, "−5.3 (``src_valid`` setup)"
   "source fill", "FF", "base", 130, "``src_data[85]`` hold", 17.1, 16.1, 0.9, "−3.1 (``src_valid`` setup)"
   "source fill", "FF", "row clamping", 130, "``src_data[85]`` hold", 17.4, 16.4, 1.0, "−3.1 (``src_valid`` setup)"
   "result out", "SS", "base", 84, "``res_ready`` hold", 57.4, 55.5, 1.9, "−0.8 (``res_ready`` setup)"
   "result out", "SS", "row clamping", 84, "``res_ready`` hold", 57.3, 55.3, 2.0, "−0.7 (``res_ready`` setup)"
   "result out", "FF", "base", 84, "``res_ready`` hold", 22.4, 21.0, 1.5, "−0.3 (``res_data[17]`` setup)"
   "result out", "FF", "row clamping", 84, "``res_ready`` hold", 22.7, 21.1, 1.6, "−0.3 (``res_data[17]`` setup)"
   "APB3", "SS", "base", 71, "``apb_pwdata[17]`` setup", 4547.0, 4546.3, 0.7, "−0.4 (``apb_prdata[13]`` setup)"
   "APB3", "SS", "row clamping", 71, "``apb_pwdata[22]`` setup", 4529.9, 4529.2, 0.7, "−0.4 (``apb_prdata[13]`` setup)"
   "APB3", "FF", "base", 71, "``apb_paddr[10]`` setup", 4633.7, 4633.3, 0.4, "−0.2 (``apb_prdata[0]`` setup)"
   "APB3", "FF", "row clamping", 71, "``apb_paddr[10]`` setup", 4633.6, 4633.2, 0.4, "−0.2 (``apb_prdata[0]`` setup)"

What remains is listed here with its cause:

- ``res_ready`` is about 2 ps optimistic in hold. Its pin sits on a 9.5 fF, 0.86 kΩ wire to the east edge, which the
  model gives as a pin capacitance. The chip's driver sees that load in full (26.1 ps at SS for a falling edge), and the
  model adds the wire's own delay of about 4 ps on top, where sign-off's driver takes 27.4 ps for both. The model's arcs
  into the result clock gate's enable are right: with the port's other ends turned off, it gave 100.7 ps of setup and
  143.7 ps of hold slack at that gate, and sign-off gives 99.0 and 142.0.
- Some inputs are a few ps pessimistic (``src_valid`` 5.4 ps in setup at SS), where the layout tool's timer, which
  writes the model, takes a cell's arc slower than sign-off does (an AO331x1 on ``res_ready``'s path to the result
  queue: 46.0 ps against 42.2).
- In the row-clamping revision, ``job_data[63:50]`` are timed in one cycle, 1,360 ps pessimistic at both corners. The
  model writer leaves out path exceptions that name their ends, so the revision's three-cycle paths from those ports
  to the last-row store are missing. A chip that reads the revision's model must give those pins the same paths
  (``set_multicycle_path 3 -setup`` and ``set_multicycle_path 2 -hold`` through the block's ``job_data[63:50]``).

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
     - as the base, except chains 9 to 11 (1,523, 1,528 and 1,522)
     - 4, 9 and 14

Power
-----

VDD and VSS are straps on M9, 1.6 um wide, one pair every 10.8 um from the west edge of the core to the east edge. The
chip grid should join every strap along its length. With the workload of the testbench the block takes about 228 mW at
SS, of which 152 mW is in the SRAMs. Its own static drop, fed over all its M9 straps, is 1.57% on VDD and 1.78% on VSS
in the bank channels of the north row, so the chip's grid may drop 1.2% more before the 3% limit is reached.

Revisions
---------

The row-clamping revision adds the ``HEIGHT`` register and the clamp of the interface document (section Row clamping)
and is otherwise the base. Its layout is the base's with 197 cells added, 7 sized and 13 shifted by a site or two (sign-off's
``frozen`` figures). The outline, pins, macros, power grid and clock tree are the base's, so the LEF, the pin
positions and the clock figures above hold for both, and a chip that has placed the base takes the revision unchanged.
What differs for the chip:

- ``job_data[63:50]`` is read. Its paths into the block have three cycles, because the block takes the row two cycles
  after ``job_valid`` rises at the earliest; the revision's constraints and timing models say so.
- ``HEIGHT`` at 0x020 reads and writes in the revision and gives an error in the base.
- Chains 9, 10 and 11 are 8, 14 and 8 registers longer, with the same inversions.

Pins and channels
-----------------

The floorplan document gives the macro arrangement, the channels at the SRAM pins and the pin placement, and the note on
the channel and pin-access decisions how the wires reach them.
