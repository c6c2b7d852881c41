Layout check on a good and a bad routed database
================================================

``scripts/check_layout.tcl`` judges the flow's last routed database in a fresh session, as CI needs it: legal
placement, every macro placed inside the core, every supply pin on a net of its kind, each supply net joined up, no
signal net without wires, no open or dead end in the wiring, the router's violation count from the routing stage's
report, and the worst setup and hold slack at SS and FF on the stage's own SPEF with the flow's constraints. A
failing item passes as open only if ``signoff/pending`` has a row under its name (``layout_setup_slack`` and so on).
An item that can't be judged, such as a missing report or a corner without a timed path, fails whatever the pending
list says, and a ``layout_*`` row with nothing failing under it fails too.

It ran on the final database of netlist B (187,021 cells), the one of the full-size route record, with the
``scan_en`` bound of the flow's constraints in place. Each run takes about 20 seconds on 8 threads.

Good database
-------------

The first run, before ``signoff/pending`` had a ``layout_setup_slack`` row, failed on the setup slack alone (exit 1).
With the row added, it passes with one open item (exit 0):

::

  ok   layout_placement     check_placement is clean
  ok   layout_supply_pins   0 of 691052 supply pins off a net of their kind
  ok   layout_unrouted      0 of 234982 signal nets without wires
  ok   layout_opens         0 wiring faults
  ok   layout_drc           0 router violations in route/drc.rpt
  open layout_setup_slack   worst setup slack SS -88.9 ps, FF 107.7 ps
  ok   layout_hold_slack    worst hold slack SS 15.6 ps, FF 2.9 ps
  check_layout: pass, 1 open

Bad database
------------

``tests/cases/layout_bad.tcl`` is applied to the same database before the checks (``CHECK_EDIT``). It moves the lambda
macro 5 um past the core's east edge, moves a filler half a site off its row's grid, takes the VDD pin of a NAND gate
off the supply, strips one signal net of its wire and adds a loose VDD shape on M3 in the die's margin. ``make
check-layout`` runs this case after the good one and requires exit 1. Every planted fault failed its own item:

::

  FAIL layout_placement     check_placement found faults, in layout_bad/placement.rpt
  FAIL layout_macros        23 macros, 1 unplaced or outside the core (u_regs.u_lambda.u_macro (FIRM at 304.59 99.36))
  FAIL layout_supply_pins   1 of 691052 supply pins off a net of their kind (_215503_/VDD)
  FAIL layout_power_grid    1 of 2 supply nets broken (VDD)
  FAIL layout_unrouted      1 of 234982 signal nets without wires (_000001_)
  FAIL layout_opens         980 wiring faults
  open layout_setup_slack   worst setup slack SS -88.9 ps, FF 107.7 ps
  check_layout: 6 failed, 1 open

The placement report names the filler (off its site) and the macro (past the die's edge). The 980 wiring faults lie
on 52 nets, the stripped one and the 51 nets whose wires now end where the moved macro's pins used to be.

Missing inputs and the pending list
-----------------------------------

A run with ``CHECK_DRC`` and ``CHECK_SPEF`` pointing at files that do not exist failed on both (exit 1). The setup
slack failed although it has a pending row, since no figure was read:

::

  FAIL layout_drc           cannot read missing/drc.rpt
  FAIL layout_setup_slack   no timing: the constraints or spce.spef could not be read, see the log
  FAIL layout_hold_slack    no timing: the constraints or spce.spef could not be read, see the log
  check_layout: 3 failed, 0 open

Without ``SPCE_LAYOUT_HOOKS`` the wiring check has nothing to run, and ``layout_opens`` failed. A copy of the pending
list with an extra ``layout_drc`` row failed on that row (``pending/layout_drc``), since nothing fails under it. A
report written by hand in the router's format, with two violations, gave ``2 router violations`` and failed.

What was not checked
--------------------

No routed database with real router violations was at hand, so the count was seen on the clean report and on the
hand-written one only. Timing here is the flow's own extraction and constraints, not sign-off's.
