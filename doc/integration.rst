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
``build/spce/views/`` and ``make views-eco`` the revision's into ``build/spce/views_eco/``:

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
     - constraints of each mode as the timer read them, with the port budgets resolved; the revision's include its
       two multicycle paths
   * - ``timing_MODE_CORNER_setup.rpt``, ``timing_MODE_CORNER_hold.rpt``
     - the five worst setup and hold paths of each group, for ``func`` and ``shift`` at SS and FF

The timing models are written without the port driving cells of the sign-off constraints, since the chip drives the
ports with its own cells.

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
carry the tree as minimum and maximum clock tree path arcs, so the chip's tree builder sees each pin as a sink with that
latency. At SS the setup arcs of the ``clk`` inputs are −101 to +24 ps, their hold arcs 89 to 183 ps and the
clock-to-output arcs 410 to 523 ps, because all of them contain the tree. A chip that clocks the block's pin one mean
insertion ahead of its own interface registers therefore gets the block's budgets back.

The SS model of run F was compared with sign-off (the run record "Hand-off views: port budgets against the clock pin"). For one input and one output of each
interface, the table gives the slack that the model implies when the constraints' port delay is counted from the pin,
and sign-off's slack, which counts it from the mean arrival. APB is shown with ``apb_psel`` in setup and
``apb_pwdata[0]`` in hold, where sign-off reports each.

.. list-table:: Port slack at SS (ps)
   :header-rows: 1

   * - port
     - setup, model from the pin
     - setup, sign-off
     - hold, model from the pin
     - hold, sign-off
   * - ``job_valid``
     - 402.6
     - 125.6
     - −127.9
     - 105.6
   * - ``job_ready``
     - −135.1
     - 107.7
     - 477.9
     - 222.3
   * - ``ref_valid``
     - 302.8
     - 25.9
     - −153.0
     - 82.9
   * - ``ref_ready``
     - −146.7
     - 102.7
     - 414.6
     - 160.6
   * - ``src_valid``
     - 352.6
     - 76.7
     - −176.8
     - 60.1
   * - ``src_ready``
     - −140.9
     - 105.1
     - 443.0
     - 189.8
   * - ``res_ready``
     - 384.3
     - 70.9
     - −210.6
     - 53.7
   * - ``res_valid``
     - −71.5
     - 155.8
     - 417.1
     - 176.9
   * - ``apb_psel``, ``apb_pwdata[0]``
     - 4291.8
     - 4208.0
     - −8.0
     - 69.4
   * - ``apb_pready``
     - 4404.8
     - 4483.3
     - 241.5
     - 148.5

The two differ by the clock arrival of sign-off's reference register, which its paths take late in setup and early in
hold (about 280 and 238 ps for ``clk``, around a mean of 259 ps on sign-off's own extraction). With that taken out, the inputs agree within 10 ps,
apart from ``apb_psel`` (the model 17 ps pessimistic) and ``res_ready`` (34 ps optimistic in setup, where sign-off's
worst end is the enable of the result clock gate, and 27 ps pessimistic in hold). The model's clock-to-output arcs are
optimistic. They give the outputs 22 to 37 ps more setup slack than sign-off does (52 ps on ``res_valid``) and up to
18 ps more hold slack. The chip should time the block's outputs with that margin, or from the netlist and parasitics
of the views.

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
