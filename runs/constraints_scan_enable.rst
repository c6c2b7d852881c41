Flow constraints: scan_en bounded by the shift period
=====================================================

The flow's constraints leave ``scan_en`` free, so that placement, the clock tree and repair see the functional and the
shift paths together. They gave it the 272 ps input delay of a functional input on clk, so every path from the port to
the scan flops' SE pins and to the clock gates' test enables had to arrive within one 680 ps core period. After the
clock tree the input delay counts from the registers' mean clock arrival (about 320 ps at SS). The bound of 680 ps on
clk to pclk paths, which ignores clock latency, caught ``scan_en`` too, since the port is an input on clk, and the APB
registers' SE pins missed it by up to 93 ps. At the clock tree stage these paths were the worst ends of the design,
and repair spent its effort on them.

``scan_en`` changes only between shift and capture. The tester shifts at 5 ns and drives the port within its 2 ns
budget, so the paths from the port now get a maximum delay of 3 ns, which counts the port's 272 ps delay as well.
Because it names the port, this bound wins over the clk to pclk bound on the APB registers' SE pins. Hold from
``scan_en`` stays timed into the clk registers.

The first try let the clk to pclk bound start at the clk registers (``all_registers -clock clk``) instead. That works on a
database that is read whole, but the placement stage reads the constraints before it swaps every register for a scan
flop, and the exception does not follow a replaced instance. In a session that made the swap after reading them, the
timer warned for each register that its exceptions did not carry over to the new scan flop, and the paths from
``scan_en`` to the APB registers fell back to the clock periods. So both crossings still name clocks.

Before and after
----------------

Both databases of netlist B were timed again in one session each, with the old and the new constraints, without
repair. The two forms of the change gave the same figures. The clock tree stage is on estimated wires and the routed
one on its extracted SPEF. Slack is at SS.

.. list-table::
   :header-rows: 1

   * - database, constraints
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - of them from ``scan_en``
     - worst path from ``scan_en`` (ps)
   * - cts, old
     - -92.9
     - -92.2
     - 5,944
     - 3,749
     - -92.9
   * - cts, new
     - -70.2
     - -34.9
     - 2,195
     - 0
     - +2011
   * - route, old
     - -88.9
     - -86.1
     - 2,927
     - 80
     - -55.3
   * - route, new
     - -88.9
     - -82.4
     - 2,847
     - 0
     - +2037

The worst path from the port before the change, and after it:

::

  u_apb.apb_prdata[23]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R)  635.23  690.47  -55.25 (VIOLATED)
  u_apb.apb_prdata[23]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R) 2727.56  690.47 2037.09 (MET)

The worst hold from ``scan_en`` is 36.3 ps at a lane register, the same with both.

The sign-off constraints of both modes hold ``scan_en`` by case analysis, so no path starts there, and their clk to
pclk bound starts only at the clk registers (``u_apb.apb_prdata`` and the other crossings). They were left as they
are. The early sign-off run on the placed DEF passed its lock, placement, exceptions, constrained and sdc checks
afterwards, as before. Synthesis reads the new constraints without a warning (tried on the synthesized netlist, since
the RTL was being changed at the time).

What was not checked
--------------------

The flow was not run again with the new constraints, so the repair that the freed effort buys is not known yet. The
remaining failing ends are the logic-bound paths of the placement record.
