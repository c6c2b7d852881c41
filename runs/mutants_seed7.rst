Sign-off's second draw (seed 7): mutants and DRC windows
=========================================================

Sign-off draws its sampled points, the DRC windows among them, and its mutants from one seed. Runs F and G used the
command's own seed 0. To check the base layout on other DRC windows, the mutant check was first run alone with seed 7
on the base RTL and its 12 testbench runs (``signoff run signoff/spce.toml --only mutants --seed 7``, commit
``147ed15``, sign-off 1.6d):

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 974 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

With seed 0 the same benches catch 30 of 30 and 18 of 20 (run G). The six survivors of seed 7:

.. list-table::
   :header-rows: 1

   * - number
     - change
     - what it does
   * - 3 (all)
     - ``rtl/spce_cost.sv:70``, the cost unit's clock-gate enable ``rst || hand_valid`` stuck at 1
     - the cost unit's clock runs in every cycle; its stages carry valid bits, and only valid results reach the ports
   * - 6 (all)
     - ``rtl/spce_lanes.sv:535``, the integer lane's busy count reset to 8 instead of 0
     - the integer lane's clock gate stays open for 8 cycles after a reset
   * - 12 (all)
     - ``rtl/spce_clock_gate.sv:9``, bank 0's clock gate test enable inverted
     - bank 0's clock runs in every cycle in functional mode
   * - 26 (all)
     - ``rtl/spce_interp.sv:107``, one bit of a tap-pick entry in lane 2's early-row enable table
     - lane 2's early enables for one vertical offset
   * - 27 (all)
     - ``rtl/spce_interp.sv:86``, bit 1 of a digit's shift stuck at 1 in lane 2's constant table
     - lane 2's rounding constant for one vertical offset
   * - 99 (control)
     - ``rtl/spce_apb.sv:79``, the capture condition of the APB request's address and data stuck at 1
     - the request registers follow the bus in every ``pclk`` cycle, not only at the access's start

Survivors 3, 6 and 12 change only when a clock gate is open, as survivors 110 and 111 of seed 0 do: the registers
behind the gates load only values that their valid bits or the next start overwrite. Survivor 99 shows only if the
bus changes its address or data during an access, which APB3, the register file's bus in the interface document, does
not allow.

Survivors 26 and 27 change lane 2's tables. Lane 2 scores the half-pel candidate (2, -2) in pass 1 and the quarter-pel
step (1, -1) from the pass-1 winner in pass 2, so its vertical offset is only ever -2, -3, -1 or 1. A probe case that
makes every quarter-pel offset win (``scripts/offset_sweep_case.py``: 98 jobs, every true offset from -3 to 3 twice,
42 winning offsets, among them lane 2's in both passes) was run through the seed-7 mutant bench (``+test=single``
with the probe's cases): the unmutated design and survivors 3, 6, 12, 26, 27 and 99 passed it, and mutants 0 and 1
(caught by the committed ``single`` case) failed it. So no committed or probe input reaches the outputs through these
two changes either; that they only touch table entries of offsets that lane 2 never gets is the reading of the tables,
not a proof. The equivalence checker later proved both equivalent to the revision for every offset (run record
"Seed 7's survivors on the revision, proved"), so that reading of the tables was wrong.

No better test was found for any of the six, and the design and the draw of the whole runs are left as they are: the
whole runs of ``make signoff`` keep seed 0, and each revision's layout is checked once more on the DRC windows of
seed 7 (``make signoff-drc-sample``, ``make signoff-eco-drc-sample``). The probe case is not one of the committed cases.

Clock-gate survivors and the gate runs
--------------------------------------

The bench now holds clock-gate checks that only the project's own gate runs build (run record "Clock gate checks").
Survivors 3, 6 and 12, applied by hand to copies of the RTL, fail all 12 of those runs: the cost unit's gate runs
outside its rounds (3), and the integer lane's gate (6) and bank 0's gate (12) run in the core reset. Sign-off builds
the bench without these checks, since its rules keep the bench outside the design, so its own count cannot change. The
check was run again with seed 7 on the bench that holds them and on the unchanged RTL of release 1.0
(``signoff run signoff/spce.toml --only mutants --seed 7``, sign-off 1.6d, 4 threads):

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 861 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 3 (all): rtl/spce_cost.sv:70: 'rst || hand_valid' stuck at 1, ...
            note: survivor 6 (all): rtl/spce_lanes.sv:535: bit 3 of a constant inverted in 'int_busy <= 6'd0;', ...
            note: survivor 12 (all): rtl/spce_clock_gate.sv:9: u_lanes.g_bank[0].u_gate.test_enable inverted ...

The draw and the verdicts are those of the first run: the same six survivors, 25 of 30 over all modules and 19 of 20 in
control logic. Counting the gate runs, 28 of the 30 and 19 of the 20 are caught, so only survivors 26, 27 and 99 remain
without a test.

.. list-table::
   :header-rows: 1

   * - seed 7
     - all modules
     - control logic
   * - sign-off's check, before and after the change
     - 25 of 30
     - 19 of 20
   * - with the gate runs
     - 28 of 30
     - 19 of 20

DRC windows of seed 7
---------------------

``make signoff-drc-sample`` ran the DRC check alone with seed 7 on run G's GDS (commit ``05bb48a``, 4 threads, 29
minutes):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1765 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 99080 markers lie in 15 rules that stock blocks break too, and are not judged

``make signoff-eco-drc-sample`` did the same on the row-clamping revision's GDS (3 threads, 40 minutes): PASS, 108 of
540 windows, 99,434 markers in 15 stock rules.

Run G's own draw (seed 0, the same as run F's) also covered 108 of the 540 windows, with 99,313 markers in 14 stock
rules (the revision's: 99,631), so the two draws differ; together they cover at most 216 windows, 40% of the die. Which windows the two draws
share was not read out.

The revision of release 1.2
---------------------------

The same draw on release 1.2's revision (``signoff run signoff/spce_eco.toml -j 4 --only mutants --seed 7 --out
build/signoff/spce_eco.mutants7``, the revision's RTL and 12 bench runs of commit ``84a5313``):

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 883 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are the base's six, renumbered: 3 (the cost unit's gate enable stuck at 1), 7 (the integer lane's busy
count reset to 8), 13 (bank 0's gate test enable inverted), 26 and 27 (lane 2's tables) and 101 (the APB capture
condition stuck at 1). None is in the logic of the change. Copies of the revision's RTL with 3, 7 and 13 each fail the
revision's ``workload`` run with ``GATE_WATCH`` ("1 ran out of turn", BENCH FAIL). The whole runs keep seed 0, as
above.

