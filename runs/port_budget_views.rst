Hand-off views: timing models against sign-off
==============================================

The block's Liberty models (``spce_SS.lib`` and ``spce_FF.lib``, one session a corner in ``make views``) count every
arc from the clock pin with the tree inside, and the chip gets the port budgets back by clocking its interface
registers one mean insertion after that pin. A first comparison on run F confirmed that convention, but found the
clock-to-output arcs 20 to 58 ps optimistic at SS, ``res_ready`` 34 ps optimistic in setup and an APB hold 9 ps. That
comparison read the arcs from the pin at fixed slews, left out the ports' drivers, took the reference register's
arrivals (279.5 and 237.6 ps) from a check on the layout flow's own extraction, and set the result against sign-off's
slack on sign-off's extraction.

On run G we followed one path of each interface, stage by stage, through the session that writes the views and
through sign-off. Sign-off's paths were printed by replaying its timing session in openroad from its own inputs (its
layout, libraries, parasitics and ``constraints/spce_func.sdc``), which gave the slack of its facts file to 0.01 ps
(``job_valid`` setup 150.94 ps at SS).

Causes
------

Extraction. The views read the layout flow's SPEF, and sign-off extracts afresh. The two differ by a tenth in wire
capacitance (157.57 pF on 148,686 nets against 142.65 pF on 148,662), and with the same model writer the flow's file
moved the input arcs by up to 13.1 ps at SS (``job_data[43]`` setup) and 7.3 ps at FF, and the outputs by up to 9.6 ps.
That made most of the inputs' spread of −12.7 to +10.6 ps at SS, which on sign-off's extraction narrows to −5.4 to
+1.9 ps.

Output arcs at nominal delay. The model writer puts the derates into its checks but writes the clock-to-output and clock
tree arcs at nominal delay. Models written with no derate, with the constraints' 5% and with 10% on data gave the same
output arcs, while a setup arc followed the derates (first table entries, ps):

::

  derates          job_ready late arc   job_valid setup arc
  none             514.00               -60.34
  0.95 / 1.05      514.00               -40.39
  0.90 / 1.10      514.00               -32.50

Sign-off's ``job_ready`` path at SS, from the clock pin, is 264.7 ps of tree and 288.8 ps of register and logic:

::

    270.8033 ^ u_core_reset.stage2$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    559.6425 v job_ready (out)
    957.9840 ^ u_lanes.g_bank[1].u_bank.right[9][0][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -272.0000  665.9841   output external delay
    106.3416   slack (MET)

The model gave 527.8 ps for it at the same clock slew and load, which is the 553.5 ps less 5%. So every output was 5%
optimistic, 21 to 26 ps at SS and 13 to 16 ps at FF on the core interfaces (13 to 16 and 7 to 8 ps on APB).

The register that the budgets count from. Sign-off counts the budgets from the register nearest the mean clock arrival
and takes its late arrival in setup and its early one in hold, on inputs and outputs alike, with no reconvergence
credit: 278.0 and 239.1 ps around a mean of 258.5 ps for ``clk`` at SS, 100.3 and 86.5 ps for ``pclk``. The views'
session never set ``clock_tree_built``, so its hand-off constraints and reports counted the budgets from the clock edge:

::

  set_input_delay 5000.0000 -clock [get_clocks {pclk}] -max -add_delay [get_ports {apb_paddr[0]}]

The model leaves port delays out, so this touched the constraints and reports only. The layout tool's own timer also
counts an output budget from the early arrival in setup and the late one in hold, with a credit, so its slack on an
output is about 26 ps below sign-off's at SS (``job_ready``: 80.3 against 106.3 ps).

Port drivers and slews. Sign-off drives each input through a BUFx2. That takes 3.9 ps into ``job_valid``, but 37.0 ps
into ``res_ready``, whose pin sits on a 9.5 fF, 0.86 kΩ wire to the east edge:

::

    9.4538   76.6315   37.0009  586.9850 ^ res_ready (in)

Reading the arcs from the pin left those 37 ps out, which most likely made the 34 ps of optimism that the first
comparison found there.

The clock-gate enable. The result clock gate's enable is modelled as a setup and hold arc of ``res_ready`` to ``clk``.
With the port's other eight ends turned off in the view session, the model gave 100.7 ps of setup and 143.7 ps of hold
slack at the gate against sign-off's 99.0 and 142.0 ps. In run G that end is not the port's worst in setup (the result
queue's count is, at 88.8 ps), and nothing there needed a fix. The APB hold behaves the same way: on one extraction
``apb_pwdata[0]`` has 38.8 ps in both, so the 9 ps came from the inferred ``pclk`` arrival and the flow's extraction.

The timers. The layout tool's timer, which writes the model, reproduces sign-off's on the same extraction to a few
tenths of a ps on most paths, but takes some cells' arcs slower: on ``res_ready``'s path to the result queue, an
AO331x1 takes 46.0 ps there against 42.2 ps in sign-off. The replayed sign-off session gave the worst slack of every
input at SS; the session that writes the views was at most 0.2 ps better off on any of them, and up to 6.0 ps worse
(``src_valid`` setup). Such inputs come out pessimistic in the model.

Fix
---

``flow/views.tcl`` now reads sign-off's parasitics of the same layout (``VIEW_PARASITICS``, from
``build/signoff/spce/parasitics`` and ``build/signoff/spce_eco/parasitics``) ahead of the constraints, as sign-off does,
and stops on a file that names nets or pins the layout lacks or leaves a loaded net bare (the revision's file on the
base layout stops at ``net job_data[50] has no pin eco_window_row0:A``). It sets ``clock_tree_built``, writes the model
without the port drivers as before, then reads each output's arrival with and without the derates and scales the
output's late arcs by the late ratio and its early arcs by the early one (1.05 and 0.95 here). The clock tree arcs stay
nominal, as the insertion delay that the chip balances against. It then reads the constraints again with the drivers,
for the reports and the written SDC, which are now sign-off's, and writes a port report: the registers within 0.5 ps
of the mean arrival with their early and late arrivals, and the worst slack of every input.

``scripts/compare_views.py`` times each model in a test top in OpenSTA, with the drivers and loads of the block's
constraints and the budgets counted from sign-off's reference register at its early and late arrival taken from the
port report, and compares every port's setup and hold slack with sign-off's own facts. Sign-off lists each end with its
worst start only, so an input whose every end has a worse start is missing there (45 input checks at SS on the base,
36 of them APB setup), and for those the session's figure stands in, moved to sign-off's register. On the base at SS
the replay showed that every input that sign-off lists is listed at its worst end. The script fails if the session does
not find sign-off's register within 0.5 ps of sign-off's mean, if it finds any listed input more than 0.5 ps better
off than sign-off, or if a model is more than 10 ps optimistic on any port. ``make check-views`` and ``make
check-views-eco`` run it on a layout folder and a sign-off folder (``VIEW_CHECK_LAYOUT``, ``VIEW_CHECK_SIGNOFF``), in
about 85 s at 3 threads.

Results
-------

Both revisions of run G were compared from copies of their databases and sign-off folders. The table gives the range of
the model's slack less sign-off's on the base, in ps, positive where the model is optimistic: first with the views
written the old way, then on sign-off's extraction alone, then with the outputs derated.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - inputs, old
     - inputs, now
     - outputs, old
     - outputs, extraction only
     - outputs, now
   * - job in
     - SS
     - −12.7 to +10.6
     - −0.8 to +0.8
     - +20.5 to +26.6
     - +23.8 to +26.4
     - 0.0 to +0.1
   * - reference fill
     - SS
     - −6.9 to +5.2
     - −2.4 to +0.5
     - +23.3 to +24.6
     - +21.9 to +24.1
     - −0.1 to +0.2
   * - source fill
     - SS
     - −8.8 to +6.2
     - −5.4 to +1.2
     - +19.8 to +27.5
     - +22.6 to +24.3
     - −0.3 to +0.2
   * - result out
     - SS
     - −5.6 to +5.9
     - −0.8 to +1.9
     - +13.8 to +33.7
     - +21.0 to +25.5
     - −0.4 to +0.5
   * - APB3
     - SS
     - −10.5 to +6.6
     - −0.3 to +0.7
     - +9.3 to +19.1
     - +13.1 to +15.8
     - −0.4 to +0.5
   * - job in
     - FF
     - −7.0 to +6.3
     - −0.3 to +0.4
     - +11.4 to +17.2
     - +14.8 to +16.1
     - −0.1 to +0.1
   * - reference fill
     - FF
     - −4.3 to +3.0
     - −1.7 to +0.3
     - +13.0 to +16.9
     - +13.5 to +15.0
     - 0.0 to +0.1
   * - source fill
     - FF
     - −6.1 to +4.3
     - −3.1 to +0.9
     - +10.8 to +18.6
     - +14.2 to +15.4
     - −0.1 to +0.2
   * - result out
     - FF
     - −2.6 to +4.3
     - +0.1 to +1.5
     - +6.7 to +22.5
     - +12.7 to +15.3
     - −0.3 to +0.3
   * - APB3
     - FF
     - −5.0 to +3.7
     - −0.2 to +0.4
     - +5.0 to +9.9
     - +7.0 to +8.1
     - −0.2 to +0.4

The revision gives the same figures within 0.3 ps, apart from the ports of the next paragraph; the integration notes
have the worst port of each interface, corner and revision. The checks ended:

::

  summary base result out      SS hold     1.9 at res_ready        (least   -0.4, 84 ports)
  compare_views: 0 failed of 2380 arcs, bar 10 ps
  summary eco job in          SS setup    0.9 at job_data[11]     (least -1361.2, 66 ports)
  compare_views: 0 failed of 2436 arcs, bar 10 ps

Views written the old way (run G's ``build/spce/views``, with the new port reports beside them) fail it:

::

  job in          SS     base     job_ready        setup     272     132.9     106.3   26.6  sign-off  FAIL
  result out      SS     base     res_data[8]      setup     272     174.4     140.6   33.7  sign-off  FAIL
  compare_views: 403 failed of 2380 arcs, bar 10 ps

and the same folder as it stands, without the port reports, stops at ``no port report``.

What is left
------------

- ``res_ready`` stays about 2 ps optimistic in hold (1.9 ps at SS). The model gives its long wire as a pin
  capacitance, which the test top's BUFx2 drives in 26.1 ps for a falling edge, and then adds the wire's own delay of
  about 4 ps, where sign-off's driver takes 27.4 ps for both.
- In the revision, ``job_data[63:50]`` are 1,361 ps pessimistic in setup at SS and 1,360 ps at FF. The model writer
  leaves out path exceptions that name their ends, and warns so, and the revision's three-cycle paths from those
  ports are then timed in one. The integration notes tell the chip to give those pins the same multicycle paths.

Not checked: a chip-level timer other than the test top, the shift mode and the typical corner (no models). The test
top's clock driver is not derated, which makes its late clock arrival 0.6 ps earlier than sign-off's at SS.

Run H
-----

``make views`` now copies sign-off's SPEF into the views folder, and ``make signoff`` runs ``make check-views`` and
``make check-views-eco`` after each revision's views. On run H, against its sign-off runs:

::

  summary base job in          SS setup    0.5 at job_data[48]     (least   -0.1, 52 ports)
  summary base source fill     SS hold     1.3 at src_data[94]     (least   -0.0, 130 ports)
  summary base result out      SS hold     0.3 at res_data[47]     (least    0.1, 84 ports)
  compare_views: 0 failed of 2380 arcs, bar 10 ps
  summary eco job in          SS setup    0.5 at job_data[48]     (least -1361.6, 66 ports)
  summary eco source fill     SS hold     1.3 at src_data[94]     (least   -0.0, 130 ports)
  summary eco result out      SS hold     0.3 at res_data[51]     (least    0.1, 84 ports)
  compare_views: 0 failed of 2436 arcs, bar 10 ps

``res_ready`` is 0.3 ps optimistic in hold on run H, where it was 1.9 ps on run G, since the selector now stands beside
the result pins and the wire from the pin is short.
