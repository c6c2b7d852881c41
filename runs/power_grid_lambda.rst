Power grid: the lambda macro and the rows beside the macros
===========================================================

Run F passed the static IR drop check with 2.96% of 3% on VDD (18.7 mV) and 14.7 mV on VSS, both at the lambda macro
on the east edge, which left the chip's own grid almost nothing. The row-clamping change comes next, so the cause was
looked for before freezing the base.

::

  PASS  ir           2 of 2 items passed
  u_regs.u_lambda.u_macro,VDD,M1,263.0330,92.1120,0.611342     (run F, sign-off's voltage file)

Cause
-----

Every macro draws about 6.6 mW on the workload (its Liberty power plus the specification's 2.5 mW). The lambda macro is
5.5 by 11.2 um, so it draws that on 62 um2, six times the density of a window macro. It also stood east of the last M9
VDD strap (x = 256.6 to 258.2 um, the macro at 260.3 to 265.8 um), under one M7 and one M8 VDD strap. Its own drop was
split by moving the ideal sources down the stack in a diagnostic copy of sign-off's layout (lambda current only, the
rest of the block off):

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop (mV)
   * - M4 supply bars and V4
     - 2.7
   * - four macro M5 straps and V5
     - 3.0
   * - two M6 straps and V6 into the one M7 strap
     - 4.5
   * - M7 and V7 into the one M8 strap
     - 3.4
   * - 6 um of M8 west to the M9 strap, and V8
     - 5.1

The worst standard cells (2.5% in run F) sat on the rails of the last row below the bank macros and above the CTU
macros. The power grid generator warned about them: the macro grids had the same 2 um halo as the cut rows, so the core
straps ended exactly at the last rail, which got no via over two strap pitches (14 warnings, one per macro edge).

Fix (commit 3d6e758)
--------------------

- M7 and M9 straps at an offset of 0.8 um, so that 25 pairs span the core from edge to edge and the last M9 pair stands
  over the lambda macro.
- A macro grid of the lambda macro's own, with straps up to M8 (M6 at 1.35 um, M7 at 2.7 um, M8 at 5.6 um, the pitch
  that M8's rules allow), joined to M9 above.
- Macro grids with a 1.5 um halo, so the core straps reach 0.5 um past the last rail of the cut rows.

The lambda macro's own drop in the diagnostic copy fell from 19.9 mV to 4.8 mV (VDD) and from 17.3 to 6.5 mV (VSS),
and the rail warnings went away. Sign-off's ir check alone (``--only ir`` with its own output folder) on the first
layout with the new grid:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst node
   * - run F
     - 2.96% (18.7 mV)
     - 2.34% (14.7 mV)
     - lambda macro
   * - new grid, ``--only ir``
     - 1.70% (10.7 mV)
     - 1.62% (10.2 mV)
     - top row of the bank channels, x = 135 and 177 um
   * - run G, whole sign-off
     - 1.57% (9.9 mV)
     - 1.78% (11.2 mV)
     - bank channels: a macro clock buffer in the top row at x = 177 um (VDD), one at (121.9, 167.4) um (VSS)

The lambda macro now drops about 5 mV. What limits the figure now are the cells in the window bank channels, in the top
rows at the north edge and beside the macros' clock pins, where the macros take the M1 to M4 space and the channel's
rails reach a strap only at its ends. The chip's grid gets 1.2 to 1.4% of the 3% budget. The figures
rest on the macros' typical-only Liberty power and the specification's 2.5 mW each, so they are estimates. Routing lost
nothing that showed: run G routed with no violation.
