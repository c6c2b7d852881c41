Timing closure on the routed database
=====================================

The routing stage repairs setup and hold on the global routes. In run D, detailed routing then moved one hold path
below zero on the flow's extraction at FF:

::

  Startpoint: u_src_buffer.fill_data[125]$_DFF_P_
  Endpoint: u_src_buffer.g_half[1].g_part[0].u_ctu.u_macro
            -0.88   slack (VIOLATED)

The macro's data inputs need 50 ps of hold at every corner, so the paths into the source macros sit close to zero
whatever margin the repair gets before detailed routing. A larger margin at the routing stage would have been a guess.
The flow now has a ``close`` stage between ``route`` and ``final`` that repairs on the extracted wires of the routed
database itself. ``flow/incremental.tcl`` holds what it shares with the ECO stage: the edit runs, every cell that the
edit left in place and size is locked around legalisation, fill goes back, and only the nets whose pins changed or
moved lose their wires and are routed again.

The first version of the stage ran ``extract_parasitics`` and repaired at once. The timer only reads extracted wires
through a SPEF, so that repair worked without wire parasitics (930 hold buffers for 807 ends). The stage now writes and
reads back the SPEF of the routed wires before it measures anything.

.. list-table::
   :header-rows: 1

   * - run
     - worst hold after routing (ps)
     - close stage
     - nets routed again
     - worst hold, final (ps)
     - setup WNS, final (ps)
     - router violations
   * - D, repair without wire parasitics
     - -0.88
     - 930 hold buffers
     - 4,435
     - +11.06
     - 0
     - 0
   * - E, repair on the routed SPEF
     - -0.88
     - 12 clock leaves resized, 3,178 hold buffers, 168 cells resized
     - 7,131
     - +6.25
     - 0
     - 0

Figures are the flow's, on its own extraction, at both corners. The close stage takes about 4 minutes on 8 threads.
