Clock tree: the clock gates at their registers
=============================================

Run F met the skew limit with 4 ps to spare: 56.0 ps at SS (246.9 to 302.9 ps) and 51.8 ps at FF, by the project's
clock check. The row-clamping change puts new registers on existing leaves, so the cause of the spread was
looked for before freezing the tree.

Cause
-----

The earliest registers were the selector's result queue (247 ps at SS), on ungated leaves in the south-east. The
latest were the line registers of the reference buffer (``line_row``, up to 302.9 ps), all behind one clock gate,
``u_ref_buffer.u_line_gate``. Grouping every register's arrival by the gate above it (a diagnostic script on run F's
routed SPEF, SS, nominal delay) showed that gate's 480 registers at 264.4 to 302.9 ps, a spread of 38 ps of its own,
while no other group spread over 22 ps:

::

  u_ref_buffer.u_line_gate.u_icg    n=  480 min  264.4 max  302.9 mean  281.7 gateCLK 162.3
  u_ref_buffer.u_row_gate.u_icg     n=  160 min  279.6 max  285.8 mean  282.0 gateCLK 209.7
  none                              n= 4641 min  246.9 max  281.7 mean  260.4

Global placement had left the gate 50 um east of the median of its registers, which run along the whole north row.
Its subtree started off centre: from the gate at x = 176 um one branch went 96 um west to x = 80 um and back east to a
leaf at x = 122 um.

Fix (commit c2812ed)
--------------------

The clock stage puts every clock gate at the median of its registers before the tree is built. The line gate's
subtree then spread over 30 ps and the block's over 43.8 ps at SS on the first layout with the change.

Feeding a late gate from a buffer higher up its branch, in the closing stage on the routed wires, was tried too. It
changed nothing: the levels of the tree lie 30 to 40 ps apart, more than the line gate's lateness (17 ps), so the rule
kept every gate where it was, and moving the line gate one level up would have made its earliest registers the block's
earliest. That code was taken out again.

Results
-------

``make check-clock`` (one corner a session, nominal delay, every ``clk`` sink):

.. list-table::
   :header-rows: 1

   * - layout
     - SS insertion, skew
     - FF insertion, skew
   * - run F
     - 246.9 to 302.9 ps, 56.0 ps
     - 162.6 to 214.4 ps, 51.8 ps
   * - run G
     - 254.6 to 297.7 ps, 43.1 ps
     - 163.0 to 207.0 ps, 43.9 ps

In run G the earliest sinks at SS are the cost unit's SSE registers (``u_cost.sse[6][18]``, 254.6 ps, on leaf
``clkbuf_leaf_33__024476_`` behind the cost unit's gate), and at FF a filter bank's registers
(``u_lanes.g_bank[1].u_bank.right[6][1][4]``, 163.0 ps, on ``clkbuf_leaf_67__024481_``). The latest at both corners are
the row broadcast registers of the reference buffer (``u_ref_buffer.row_data[132]``, 297.0 ps at SS and 206.5 ps at FF,
on ``clkbuf_leaf_4__024490_`` behind the row gate) and the clock pin of window macro ``g_bank[4].g_half[0]`` (297.7 and
207.0 ps, on its own ``clkbuf_macro12413``). The skew margin grew from 4 to 17 ps at SS, and insertion stays under
300 ps. Shift mode gives the same figures.
