Clock tree: insertion delay and skew of the routed layout
=========================================================

Run C listed a clock skew of 189 ps in signoff/pending. That figure came from the clock tree stage's own report, which
times the tree on placement estimates with the early and late derates applied to opposite ends:

::

  Clock clk
  rise -> rise
      min     max
   155.26         network latency u_lanes.g_lane[2].u_lane.u_accum.row_dd[18]$_DFF_P_/CLK
           344.26 network latency u_regs.u_lambda.u_macro/clk
           189.00 skew

The tree builder itself reported latencies of 266.6 to 327.7 ps and a skew of 61.0 ps on the same estimate. Neither is a
measurement of the built tree, hence ``scripts/check_clock.tcl``. It reads the final database with the parasitics
that the final stage extracted, loads one corner's libraries a session (with both loaded, a clock's latency can mix
their delays), reads the mode's sign-off constraints, sets the derates to 1.0 and takes the rising-edge arrival at
every clock pin of every register and macro on ``clk``. ``make check-clock`` runs it in both modes at both corners.

Result on run C
---------------

The layout is run C's (commit ``5e35fa0``), unchanged.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sinks
     - insertion (ps)
     - skew (ps)
     - worst sink slew (ps)
   * - func, SS
     - 22,736
     - 251.2 to 283.7
     - 32.5
     - 53.0
   * - func, FF
     - 22,736
     - 161.6 to 198.6
     - 37.1
     - 47.0
   * - shift, SS
     - 22,736
     - 251.2 to 283.7
     - 32.5
     - 53.0
   * - shift, FF
     - 22,736
     - 161.6 to 198.6
     - 37.1
     - 47.0

At SS, 13,517 sinks arrive between 250 and 260 ps, 8,067 between 260 and 270 ps and 1,151 between 270 and 280 ps. The
latest sink is the lambda macro (283.7 ps), then a horizontal bank register at 279.0 ps. The earliest at FF are the
accumulator registers of lane 2. The two modes give the same tree, since the clock gates pass the clock in both.
``pclk`` reaches its 76 registers at 96.7 to 99.6 ps at SS.

Both targets are met with room (380 ps and 60 ps), so the pending row ``clock_skew`` was removed. The bad case
(``tests/cases/clock_bad.tcl``, ten buffers in front of the lambda macro's clock pin) fails both items:

::

  FAIL clk_insertion            22736 sinks, 251.2 to 574.3 ps, skew 323.0 ps, sink slew up to 136.4 ps, limit 380 ps
  FAIL clk_skew                 skew 323.0 ps, limit 60 ps

Ports against the clock pins
----------------------------

Design review S3 asks whether the ports also meet their budgets when counted from the ``clk`` pin with no outside
latency. In functional mode the script reads the constraints with ``port_reference`` set to ``pin`` and keeps the
derates. At SS, ``ref_ready`` misses setup by 172.2 ps, and ``src_valid`` misses hold by 202.2 ps, because a capture
register 250 ps down the tree sees an input with no minimum delay. At FF the worst setup is +17.5 ps (``ref_ready``) and
the worst hold -151.7 ps. No tree from the southwest corner reaches the north-edge registers early enough, and sign-off
holds port registers within 34 ps of the mean arrival, so an early branch for them is no way out. The item stays open
as ``port_budget_clk_pin``, and the chip must give the block its mean latency, as the integration notes say.

Runs D and E
------------

Run D changed the power grid (``power_grid.rst``) and added the closing stage (``close_timing.rst``), and the clock
tree builder then gave a tree with the same estimate as before (latency 260.1 to 322.9 ps, skew 62.9 ps by its own
report). On the routed wires the ``line_row`` registers of the reference buffer came last:

::

  FAIL clk_skew                 skew 60.1 ps, limit 60 ps

  latest:
       307.0  u_ref_buffer.line_row[1][102]$_DFF_P_/CLK

Their branch runs from the ``u_line_gate`` clock gate at (176.5, 176.6) to a buffer 43 um west and back to a BUFx4
leaf at (176.9, 169.8), which alone takes 52 ps to reach its nine registers. A tighter skew bound for the tree builder
(40 ps) gave the same tree, since it judges skew only between registers that share paths. So the closing stage now
times the routed wires first and gives every clock leaf buffer whose registers come more than 25 ps after the mean
arrival the next larger clock buffer. In run E it resized 12 leaves, all under ``u_line_gate``.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
   * - D
     - SS
     - 246.9 to 307.0
     - 263.3
     - 60.1
   * - E
     - SS
     - 246.9 to 302.9
     - 263.3
     - 56.0
   * - E
     - FF
     - 162.6 to 214.4
     - 178.0
     - 51.8

Run E meets both targets at both corners and in both modes, with 4 ps of skew to spare at SS.
