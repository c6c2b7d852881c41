Hand-off views: port budgets against the clock pin
==================================================

Design review S3 left the port budgets counted from the mean clock arrival at the block's registers, as sign-off
counts them, with the chip balancing its tree against the block's clock-pin insertion delay. That hand-over only works
if the timing model that the chip reads counts its arcs from the clock pin, with the tree inside. The Liberty
models of run F (``make views``, ``spce_SS.lib`` and ``spce_FF.lib``) were read for one input and one output of each
interface, and compared with the port slack of run F's whole sign-off run at the same corner. Nothing was rebuilt.

The ``clk`` pin of the SS model carries the tree, and the input arcs are offset by it:

::

  pin("clk")        min_clock_tree_path  cell_rise  227.33,228.59,229.84,232.24,...   (clock slew 0, 5, 10, 20 ps)
                    max_clock_tree_path  cell_rise  292.52,293.78,295.03,297.43,...
  pin("job_valid")  setup_rising         rise_constraint  -12.59,-11.47,-10.35,-8.18,...
                    hold_rising          rise_constraint   90.24,89.22,88.21,86.24,...

A small Python reader took each arc at a 20 ps clock slew (what the BUFx4 of the constraints gives at the ``clk`` pin
in sign-off's paths), a 12 ps input slew and the 4 fF load, interpolating in the tables. Late times come from the
timing groups without an ``sdf_cond`` and early times from those with one, and the worse of rise and fall is used.
Counted from the pin with no outside latency, an input's setup slack is the period less the setup uncertainty, the
input delay and the setup arc, and its hold slack is the minimum delay (0) less the hold arc and the hold uncertainty.
An output's setup slack is the period less the uncertainty, the output delay and the late clock-to-output arc, and its
hold slack is the early clock-to-output arc less the hold uncertainty. For example, ``job_valid`` has a setup arc of
−14.6 ps at SS, so the 272 ps input delay leaves 680 − 20 − 272 + 14.6 = 402.6 ps from the pin. Sign-off reports
125.6 ps, which is 277 ps less.

Sign-off's slack is taken from the lines of its timing facts that give each end its worst start
(``build/signoff/spce/timing/func/SS/sta.tsv``). A port's path is hidden there at an end where another start is worse,
so APB is shown with ``apb_psel`` in setup and ``apb_pwdata[0]`` in hold. The same file names the reference register
that the budgets count from:

::

  reference  clk   u_lanes.g_bank[0].u_bank.high_sum[6][4]$_DFF_P_/CLK  0.259213
  reference  pclk  u_apb.req_wdata[19]$_DFFE_PP_/CLK                    0.093265
  slack  max  setup  0  0.125649  u_job_ctrl.hold_valid$_DFFE_PP_/D  job_valid

Result
------

The difference between sign-off's slack and the model's slack from the pin is the arrival of that reference register,
with the sign that the budget's direction gives: 221 to 314 ps at SS and 156 to 201 ps at FF on ``clk``, and never
near zero. The model therefore counts from the clock pin with the tree inside, as the hand-over needs.

Sign-off's paths take the reference register's arrival late in setup and early in hold, and the last column takes
that arrival out. For ``pclk`` it comes from sign-off's path reports (100.3 and 86.2 ps at SS, 67.0 and 58.1 ps at
FF), and for ``clk`` at FF the late one (188.3 ps). Sign-off's reports list no ``clk`` port path at SS, so there
the figures are 279.5 ps (late) and 237.6 ps (early) from the difference between sign-off's slack and the slack from the pin that
``make check-clock`` prints for ``ref_ready`` in setup and ``res_ready`` in hold, and 163.0 ps (early, FF) from
``src_data[63]``. The check reads the flow's extraction and sign-off its own, so these carry a few ps of doubt. In the
table a positive rest means that the model is pessimistic.

.. list-table:: Port slack at SS (ps)
   :header-rows: 1

   * - port
     - check
     - model arc
     - model, from the pin
     - sign-off
     - difference
     - rest
   * - ``job_valid``
     - setup
     - −14.6
     - 402.6
     - 125.6
     - −276.9
     - 2.6
   * - ``job_valid``
     - hold
     - 119.9
     - −127.9
     - 105.6
     - 233.4
     - −4.2
   * - ``job_ready``
     - setup
     - 523.1
     - −135.1
     - 107.7
     - 242.8
     - −36.7
   * - ``job_ready``
     - hold
     - 485.9
     - 477.9
     - 222.3
     - −255.6
     - −18.0
   * - ``ref_valid``
     - setup
     - 17.2
     - 302.8
     - 25.9
     - −276.9
     - 2.6
   * - ``ref_valid``
     - hold
     - 145.0
     - −153.0
     - 82.9
     - 235.9
     - −1.7
   * - ``ref_ready``
     - setup
     - 466.7
     - −146.7
     - 102.7
     - 249.4
     - −30.1
   * - ``ref_ready``
     - hold
     - 422.6
     - 414.6
     - 160.6
     - −254.0
     - −16.4
   * - ``src_valid``
     - setup
     - 1.4
     - 352.6
     - 76.7
     - −275.8
     - 3.7
   * - ``src_valid``
     - hold
     - 168.8
     - −176.8
     - 60.1
     - 236.9
     - −0.7
   * - ``src_ready``
     - setup
     - 494.9
     - −140.9
     - 105.1
     - 246.0
     - −33.5
   * - ``src_ready``
     - hold
     - 451.0
     - 443.0
     - 189.8
     - −253.2
     - −15.6
   * - ``res_ready``
     - setup
     - 3.7
     - 384.3
     - 70.9
     - −313.5
     - −34.0
   * - ``res_ready``
     - hold
     - 202.6
     - −210.6
     - 53.7
     - 264.4
     - 26.8
   * - ``res_valid``
     - setup
     - 459.5
     - −71.5
     - 155.8
     - 227.3
     - −52.2
   * - ``res_valid``
     - hold
     - 425.1
     - 417.1
     - 176.9
     - −240.1
     - −2.5
   * - ``apb_pwdata[0]``
     - hold
     - 0.0
     - −8.0
     - 69.4
     - 77.4
     - −8.8
   * - ``apb_psel``
     - setup
     - 408.2
     - 4291.8
     - 4208.0
     - −83.8
     - 16.5
   * - ``apb_pready``
     - setup
     - 295.2
     - 4404.8
     - 4483.3
     - 78.5
     - −21.8
   * - ``apb_pready``
     - hold
     - 249.5
     - 241.5
     - 148.5
     - −93.0
     - −6.8


With the reference arrival taken out, the inputs agree within 11 ps at SS and 8 ps at FF, apart from ``apb_psel``
(17 ps pessimistic at SS) and ``res_ready``. Sign-off's worst end for ``res_ready`` in setup is the enable of the result
clock gate, and the model is 34 ps optimistic there at SS (13 ps at FF) and 27 ps pessimistic in hold. The outputs are
optimistic in the model: 22 to 37 ps of setup slack more than sign-off at SS (52 ps on ``res_valid``, 58 ps on
``res_data[0]``) and 10 to 32 ps at FF, and up to 18 ps of hold slack more at SS.

The output side does not rest on the inferred arrivals alone. ``make check-clock`` times the netlist from the pins with
the constraints' derates, on the same extraction that the views read:

::

  info port_slack_clk_pin       worst setup slack -176.8 ps at ref_ready, hold -183.9 ps at res_ready    (SS)
  info port_slack_clk_pin       worst setup slack 13.8 ps at ref_ready, hold -151.7 ps at src_data[63]   (FF)

The model gives −146.7 ps for ``ref_ready`` at SS and 29.9 ps at FF, so it is 30.1 ps and 16.1 ps optimistic. That is
about 5% of the clock-to-output path plus the few ps of the clock driver, which suggests that the model's late output
arcs leave out the constraints' late derate. This was not confirmed. In hold it gives −210.6 ps for ``res_ready`` at
SS (26.7 ps pessimistic) and −154.9 ps for ``src_data[63]`` at FF (3.2 ps pessimistic).

What followed
-------------

The integration notes now give the clock-pin insertion delay at every corner and mode as the figures that the chip
balances against, and a short form of the table above, with the advice to time the outputs with the margin found or
from the netlist and parasitics. ``scripts/check_clock.tcl`` prints the port slack from the pins as information and no
longer judges it, so the row ``port_budget_clk_pin`` left ``signoff/pending``. The changed check ran again on run F in
both modes at both corners with the same figures and no open item. Its other items stay judged, and its bad case
(``tests/cases/clock_bad.tcl``) still fails ``clk_insertion`` and ``clk_skew`` at SS:

::

  FAIL clk_insertion            22736 sinks, 246.9 to 568.8 ps, mean 263.3 ps, skew 321.8 ps, sink slew up to 136.4 ps, limit 380 ps
  FAIL clk_skew                 skew 321.8 ps, limit 60 ps
  check_clock: 2 failed, 0 open

Not checked: the model was not read by a timer at a chip level, and the shift mode has no model. The slews are fixed
rather than taken port by port, the cause of the outputs' optimism is not confirmed, and only the ports in the table
(and ``job_data[0]``, ``ref_data[0]``, ``src_data[0]``, ``res_data[0]`` and ``apb_prdata[0]``, which follow the same
pattern) were compared.
