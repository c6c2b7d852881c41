Clock gate checks
=================

Sign-off's mutant check left five mutants alive that change nothing but a clock gate. In the first draw (seed 0),
mutant 110 keeps lane 6's gate open and mutant 111 keeps the gates of every lane and of the integer lane open nearly
always. In the second draw (seed 7, run record "Sign-off's second draw (seed 7)"), mutant 3 keeps the cost unit's gate
open, mutant 6 keeps the integer lane's gate open through each core reset and for eight cycles after it, and mutant 12
inverts the test enable of bank 0's gate, which then runs in every cycle. None of them changes a port, because the
registers behind an open gate only load values that their valid bits or the next round start overwrite, and no run of
the bench looked at a gate.

Where the check can live
------------------------

The natural place for the check is the bench, probing each gate by a name that the RTL and both revisions' netlists
share, so that sign-off's gate-level runs would apply it too. Sign-off does not allow that. Its rules keep the bench
outside the design ("doesn't ... reach inside dut"), and its design check counts every ``dut.NAME`` of the bench, after
preprocessing with the design's defines, under the item ``bench/inside``. The mutant check also runs the bench on a copy
of the RTL that Yosys has flattened and whose nets it has renamed, where only cells keep their names, as flat escaped
names such as ``\u_cost.u_gate.u_icg``. A probe by an RTL name would not even build there.

So the gate checks are a part of ``tb/spce_tb.sv`` under ``GATE_WATCH``, which sign-off never defines, and the project's
own gate runs build the bench with it. Without the define the preprocessed bench is line for line that of release 1.0,
with no ``dut.`` name (21 with it), and the design check passes in both configurations (its item from
``report.json``):

.. code-block:: text

    PASS  design       14 of 14 items passed, 48 s
    bench/inside  pass  0 places where the bench reaches inside the design

Every run of sign-off (bench, gatesim, mutants) therefore builds the same bench as before, and its mutant figures cannot
change. The gate runs are the project's own check, like the scan and reset simulations of the final netlist.

The check
---------

The specification now gives each of the 21 gates its rule (section Clock gates). A gate that serves rounds may pass the
edges from a round's first cycle ``T`` up to its last edge, the edge that begins cycle ``T + n``, and no others. Rounds
with a job clock the line and row registers (``T + 17`` and ``T + 18``), the source row and broadcast registers
(``T + 9`` and ``T + 10``), the three banks and the source delay buffer (``T + 30``) and the cost unit (``T + 54``).
Every round of a group, empty rounds included, clocks the eight lanes and the integer lane (``T + 43``), since the
hand-off chain shifts in all of them. The fill registers run only after a cycle with their port's ready high, and the
result output register only at an edge that presents a new result. A core reset stops every gate from the edge after
the one at which it takes effect, except the cost unit's, which runs until the domain leaves reset.

With ``GATE_WATCH`` the bench watches the clock pin of each gate cell, ``dut.u_cost.u_gate.u_icg.GCLK`` and its 20
siblings. With ``GATE_NETLIST`` as well it uses the flattened names, ``dut.\u_cost.u_gate.u_icg .GCLK``, which are the
same in the synthesized netlist, the revision's reference netlist and both final netlists, whatever size the layout gave
each cell (``ICGx1`` after synthesis, ``ICGx2`` to ``ICGx8DC`` after layout). The bench takes each job's rounds from its
handshake and a group's eight rounds from the handshake of its first job, so no enable of the RTL is copied. At each
falling ``clk`` edge it judges the rising edge before it, reports the first fault of each gate as ``gate: clock of NAME
...`` and ends the run with ``BENCH FAIL`` and an ``$error``. A gate that never ran in a run is an error too.

The last edges are the ones that the design uses. The latest edge of each gate after its round start, over all 12 runs
on the RTL, was exactly the bound in the specification (54, 43, 30, 18, 17, 10 and 9). With every bound cut by one
cycle, the line, row, source row and broadcast, bank and buffer gates failed at the end of their first round, and those
eight errors ended the runs before the lanes and the cost unit were judged.

Gate runs
---------

``make gate-sim`` and ``make gate-sim-eco`` run every bench run of a revision with the watch on its RTL and on its
final netlist (``GATE_NETLIST``, the kit's cell models without timing), four-state, and fail unless each ends in
``BENCH PASS``. They then run the first bench run on a copy of the final netlist whose cost-unit gate has its ``ENA``
tied high (``tests/cases/gate_bad.py``) and fail unless that run fails on that gate. CI runs ``gate-sim`` and
``make signoff`` runs both. On run H and its revision:

.. code-block:: text

    rtl      +test=reset_core +seed=2           gates: 21 clock gates watched for 13019 cycles, 0 never ran, 0 ran out of turn BENCH PASS
    netlist  +test=reset_core +seed=2           gates: 21 clock gates watched for 13019 cycles, 0 never ran, 0 ran out of turn BENCH PASS
    gate_sim: 0 of 24 runs failed
    bad      +test=workload                     gates: 21 clock gates watched for 22840 cycles, 0 never ran, 1 ran out of turn BENCH FAIL

    gate_sim: 0 of 24 runs failed                                    (revision, its 12 runs with the clamp case)
    bad      +test=workload +cases=...           ... 1 ran out of turn BENCH FAIL

Before the targets existed the same runs were made by hand on the base's synthesized netlist, the revision's
reference netlist, run G's final netlists of both revisions and two earlier candidates of run H, all passing. The base
bench with ``GATE_WATCH`` was also built with Verilator, which sign-off uses, and passed its 12 runs on the RTL (the
build took 33 minutes with four jobs at ``-O1``).

Bad inputs
----------

The five survivors were applied by hand to scratch copies of the RTL: lane 6's ``busy[0]`` read as 1
(110), the hand-off counter's decrement condition held at 1 (111), the cost unit's gate enable tied to 1 (3), the
integer lane's busy count reset to 8 (6), and ``!scan_en`` on bank 0's test enable (12). Every one fails all 12 runs of
the base bench with the gate watch, and the first fault names the gate:

.. code-block:: text

    110  gate: clock of u_lanes.g_lane[6].u_gate ran at cycle 3 in a core reset
    111  gate: clock of u_lanes.u_int_gate ran at cycle 47, outside every round that uses it (last edge T+43)
         (and the same for all eight lanes)
    3    gate: clock of u_cost.u_gate ran at cycle 46, outside every round that uses it (last edge T+54)
    6    gate: clock of u_lanes.u_int_gate ran at cycle 3 in a core reset
    12   gate: clock of u_lanes.g_bank[0].u_gate ran at cycle 3 in a core reset

The netlist form fails the same way: the gate runs' own bad case, the final netlist with ``ENA`` of
``\u_cost.u_gate.u_icg`` tied high, fails with ``gate: clock of u_cost.u_gate ran at cycle 46, outside every round that
uses it`` and exits with 1.

Sign-off runs
-------------

Each run used 4 threads and an output folder of its own, one run at a time.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - ``signoff/spce.toml --only design``
     - ``PASS design 14 of 14 items passed, 48 s``
   * - ``signoff/spce_eco.toml --only design``
     - ``PASS design 14 of 14 items passed, 51 s``
   * - ``signoff/spce.toml --only bench``
     - ``PASS bench 16 of 16 items passed, 106 s``: 12 runs, 2.5 s of simulation in all, 32.08 cycles a job
   * - ``signoff/spce_eco.toml --only bench``, after ``make eco-source``
     - ``PASS bench 16 of 16 items passed, 131 s``: 12 runs, 3.8 s, 32.08 cycles a job
   * - ``signoff/spce.toml --only gatesim``, on run H
     - ``PASS gatesim 24 of 24 items passed, 824 s``
   * - ``signoff/spce_eco.toml --only gatesim``, on the revision on run G and on run H
     - ``PASS gatesim 24 of 24 items passed``, 858 s and 898 s
   * - ``signoff/spce.toml --only mutants`` (seed 0, as CI runs it)
     - ``PASS mutants 2 of 2 items passed, 973 s``: 30 of 30 over all modules, 18 of 20 in control logic; survivors 110
       and 111
   * - ``signoff/spce.toml --only mutants --seed 7``
     - ``FAIL mutants 1 of 2 items passed, 861 s``: 25 of 30 (at least 26 needed), 19 of 20; survivors 3, 6, 12,
       26, 27 and 99

The new lines of the bench change none of sign-off's runs: its counts are those of run G and of the first seed-7 run.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 973 s
            note: survivor 110 (control): rtl/spce_lanes.sv:448: u_lanes.g_lane[6].busy[0] stuck at 1 ...
            note: survivor 111 (control): rtl/spce_lanes.sv:570: 'hand_busy != 5'd0' stuck at 1 as the condition ...
    FAIL  mutants      1 of 2 items passed, 861 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - sign-off's check
     - gate runs
   * - 110 (seed 0)
     - lane 6's ``busy[0]`` stuck at 1
     - survives
     - caught in 12 of 12 runs
   * - 111 (seed 0)
     - hand-off counter counts down from 0
     - survives
     - caught in 12 of 12 runs
   * - 3 (seed 7)
     - cost unit's gate enable stuck at 1
     - survives
     - caught in 12 of 12 runs
   * - 6 (seed 7)
     - integer lane's busy count reset to 8
     - survives
     - caught in 12 of 12 runs
   * - 12 (seed 7)
     - bank 0's test enable inverted
     - survives
     - caught in 12 of 12 runs
   * - 26, 27, 99 (seed 7)
     - lane 2's filter tables, the APB request capture
     - survive
     - not clock gates; see the run record of seed 7

All five clock-gate survivors are caught by the gate runs, and none by sign-off's check. It cannot catch them as long
as its rules keep the bench out of the design and its mutant check runs a flattened copy of the RTL: a gate left open
shows at no port. With the gate runs, seed 0 catches 30 of 30 and 20 of 20, and seed 7 catches 28 of 30 and 19 of 20,
but only sign-off's counts (30 and 18, 25 and 19) stand in its reports, and seed 7 still misses its bar by one.

Open
----

The gate runs start from unknown registers and judge nothing before the first core reset has taken effect. They are not
repeated from random starts, as sign-off's gatesim is. They check when each gate may run, not that it runs when its
registers need a clock; a gate that stays shut changes the results, which every run compares. Sign-off's own mutant
counts cannot include the gate runs, so its reports keep the five survivors.
