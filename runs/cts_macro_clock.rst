Clock tree: SRAM clock pins on the register tree
=================================================

The SRAM clock pins must see the same clock as the registers around them, or the 50 ps hold of the macro inputs and
the 218 ps read delay turn into skew on every path to and from a macro. Three ways of hooking the 23 macros to
the tree were tried. The first run used the seven-thousand-cell structural netlist of the early RTL, the others the first full
netlist (236,945 cells, 35,499 registers, core 323.4 x 231.1 um). Arrivals are at the slow corner with the late derate,
after the tree and timing repair of the cts stage.

Macros as ordinary sinks
------------------------

The tree builder put the macros on a tree of their own. On the small netlist they were clocked at 166 ps, against
327 to 383 ps at the registers, so every write path lost about 180 ps of its period and every read path gained as much.

Macros behind a buffer on a leaf's parent net
---------------------------------------------

The macro clock pins were taken off the net for the tree builder, and each macro then got a buffer of the nearest
leaf's size on that leaf's parent net. Macros standing together picked the same branch, and the parent net reached out
to the macro pins, so the macros came late.

::

  macro                   23  min  488.5  max  639.3  mean  546.6
  u_lanes              28464  min  466.4  max  525.9  mean  473.8

With the buffer beside the leaf's own buffer instead of at the macro pin, the east banks came later still (819 ps for
bank 7), since the buffer then drove the long wire to the pin.

Macros behind a buffer of their own before the tree
---------------------------------------------------

Each macro clock pin gets a BUFx4 at the pin before the tree is built. The tree builder takes that buffer for a gate
and balances the branch behind it against the registers. This is what ``flow/cts.tcl`` does now.

.. list-table::
   :header-rows: 1

   * - tree
     - macros (ps)
     - registers (ps)
     - tree's own report
   * - RVT buffers
     - 490.1 to 509.2
     - 484.4 to 509.5
     - latency 461.3 to 484.9 ps, skew 23.6 ps
   * - LVT buffers, BUFx24 root
     - 391.2 to 411.3
     - 388.1 to 410.7
     - latency 370.1 to 391.7 ps, skew 21.5 ps

The macros now lie inside the registers' spread. The LVT tree took about 90 ps off the insertion delay. The hold
repair after the tree added 5,710 buffers.

Buffer threshold voltage on the current netlist
-----------------------------------------------

On netlist B (187,021 cells, core 302.9 x 216.0 um, cost unit and selector in the east band) the LVT tree still ended
above the limit of 380 ps, so the tree now uses SLVT buffers. They are about 1,800 cells, under 1% of the design, and
the SLVT share stays well under 25% (12% on the first full netlist).

.. list-table::
   :header-rows: 1

   * - tree
     - registers (ps)
     - macros (ps)
     - tree's own report
   * - LVT buffers
     - 382.5 to 409.9
     - 384.1 to 441.9
     - latency 364.4 to 419.8 ps, skew 55.4 ps
   * - SLVT buffers
     - 334.6 to 365.2
     - 333.6 to 390.3
     - latency 317.6 to 370.9 ps, skew 53.4 ps

The lambda macro, alone at the east edge, is the latest sink (390.3 ps), and the tree's own skew doubled against the
first netlist. The tree builder reported a register clock pin with a slew of 184 ps before repair, which was not traced
here.

What was not checked
--------------------

These are arrivals on estimated wires after placement, not after routing. Skew between the clock gates' branches and
the free tree was measured only through the register spread above, and the fast corner was not looked at here.
