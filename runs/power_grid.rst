Power grid: static IR drop
==========================

The first complete sign-off run (``signoff_first_full.rst``) measured the drop of run C's grid at SS, with the
workload's activity and 224.8 mW in all, 151.8 mW of it in the SRAMs:

::

  FAIL  ir           0 of 2 items passed, 4052 s
          fail drop/VDD: 6.6905 % (at most 3), 42.2 mV at u_regs.u_lambda.u_macro (263.033, 92.112)
          fail drop/VSS: 5.0876 % (at most 3), 32.1 mV at u_regs.u_lambda.u_macro (263.033, 92.112)
          note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 13 pin shapes on M9

Two things add up at the macros. First, the grid above them: M7 to M9 had a pair of straps every 21.6 um, and the
last VDD strap on M9 ended at x = 247.4 um, 16 um short of the lambda macro on the east edge. Standard cells in the
channels between the window banks dropped 2 to 3.6%, against 1 to 1.5% in the lane array. Second, each macro's current
enters the grid at one point of its M4 supply bars, which are 96 nm wide (about 5 ohm a micron), and the nearest V4 cut
was up to 2.7 um away, since only the core's M5 straps (5.4 um apart) crossed the macros. The macro nodes sat 10 to
26 mV below the cells around them.

Changes in run D:

- M7, M8 and M9 straps at a pitch of 10.8 um, so the M9 pins reach the east edge and every gcell row of the bank
  channels has an M8 pair within 5.4 um.
- A macro grid of M5 straps at 1.35 um over each macro, joined to the M4 bars below and the M6 straps above.

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - where
     - worst standard cells
     - M9 supply pins (VDD, VSS)
   * - C
     - 6.69% (42.2 mV)
     - lambda macro
     - 3.6%, bank channels
     - 12, 13
   * - D
     - 2.96% (18.7 mV)
     - lambda macro
     - 2.5%, bank channels
     - 24, 25

Run D passes, with little to spare. The lambda macro's node still sits about 2.5% below its neighbours: its current
runs about 0.4 um along a bar to the nearest cut. The figure rests on the macros' typical Liberty power and the
specification's 2.5 mW each, so it is an estimate, as sign-off notes. Signal routing lost no capacity that showed:
run D routed with no violation and the same setup slack.
