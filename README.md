Poerava-SPCE
============

Poerava-SPCE is the sub-pel perceptual cost engine of a broadcast video encoder. For each 8x8 luma block it takes the
integer motion vector from integer motion estimation, scores 17 quarter-pel candidates around it with an SSIM and
activity-weighted SSE cost plus lambda times the vector bits, and returns the best. Eight lanes, three shared horizontal
filter banks, one cost unit and 23 SRAM macros run at 1.47 GHz, flat on ASAP7, at 32 cycles a job, enough for one 8K60
channel per engine. A second revision adds row clamping at the picture's last row for a reference cache that no longer
pads pictures, as an ECO on the routed base.

![Routed layout, cells coloured by unit](doc/images/layout.png)

The picture is run K, the base after the register file repair: the 16 window banks along the north edge with the filter
banks and the reference buffer's registers in their channels, the source CTU and sums macros in the west with the
source loader, the lanes in the middle, and the cost unit and selector in the east band beside the lambda macro and the
result pins. The two outlined regions of the floorplan hold their units: the east band, and the window address
generator's region under the middle of the bank row, whose upper part is the room for the row-clamping change (the
floorplan document, section Regions). `doc/images/layout_eco.png` shows the revision on run K, with the 191 cells that
it adds in red: in that room, beside the register file in the south-east, beside `hold_valid` in job control, and at
the job pins in the south-west.

Release 1.3
-----------

Release 1.3 recovers power and standard-cell area on both revisions, on the same outline, macros, pins and power grid.
Its goals are in the limits: at most 219.0 mW and 20,220 um2 on the base, 218.7 mW and 20,260 um2 on the revision
(`runs/power_area_recovery.rst`). Since run I it also carries one RTL repair, in both revisions:

- The register file's core side takes no request and performs none while the core is in reset, and holds its read data
  and error flag, which the APB side may still be taking. The interface document's reset table now gives the boundary
  exactly: an access completes with `apb_pslverr` when `rst_n` is low at the `pclk` edge three periods before the edge
  at which `apb_pready` is sampled high. The bench `tb/spce_regs_reset_tb.sv` (`make regs-reset-sim`,
  `make regs-reset-sim-eco`) checks it across every phase of the two clocks and fails on the old register file
  (`runs/register_reset_run_k.rst`).
- Scan chains are stitched again once the clock tree stands, by clock leaf in bands of fast-corner arrival, and hold is
  repaired to 5 ps over the constraints' uncertainty with the kit's hold cells. Synthesis takes the kit's small drive
  strengths.
- The closing stage recovers threshold voltage and size on paths with slack, and a trim stage takes the few paths that
  routing left under 7 ps to faster threshold voltages of the same cells. The revision's repair does the same on the
  paths under that margin.
- The layout tool's repairs price power at 1% of area for 1% of power, with the registers' clock pins at their clocks.
  With the repaired RTL's netlist the flow of run I gave 219.23 mW (run J), and pricing power brought it to 217.62 mW
  (run K): placement lines registers up along their clock leaves, and repair no longer takes registers to SLVT and
  drive 4 for a few picoseconds.

Run K (commit `3544f5a`) has 123,192 placed cells and 18,137.1 um2 of standard cells, with no router violation. The
whole sign-off run of each revision with `--record` gives SIGNOFF PASS with the goals (28 checks on the base, 29 on the
revision), and these figures:

| figure | goal or target | run H (release 1.1) | run K | revision on run K |
|---|---|---|---|---|
| power on the workload | 219.0 mW (base), 218.7 mW (revision) | 225.8 mW | 217.62 mW | 217.26 mW |
| standard-cell area | 20,220 um2 (base), 20,260 um2 (revision) | 20,851.7 um2 | 18,137.1 um2 | 18,171.4 um2 |
| placed cells | | 135,316 | 123,192 | 123,383 |
| hold cells | | 10,630 (7,629 on scan links) | 1,749 (373 on scan links, 236 at macro inputs) | |
| setup in func | slack 0 | +10.4 ps at SS | +8.5 ps at SS, +108.6 at TT, +152.7 at FF; shift +393.5 at SS | +8.5 ps at SS, +109.5 at TT, +152.4 at FF; shift +391.0 at SS |
| hold | slack 0 | +9.9 ps at FF | +6.4 ps at FF, +12.4 at TT, +20.3 at SS | +6.4 ps at FF, +12.4 at TT, +20.3 at SS |
| SLVT share | 25% | 14.6% | 12.2% | |
| IR drop, VDD and VSS | 3% each | 1.39% and 1.67% | 1.58% and 1.38% | 1.53% and 1.37% |
| ECO cells added | 200 | | | 191 (187 and 4 repair buffers) |

Release 1.3 aimed at +10 ps of setup at SS in `func`. Run K keeps +8.5 ps, since a closing margin of 9 ps cost power
and gave no more at sign-off (trial e3 in the run record).

Release 1.3 is commit `2592c5b` (`runs/release_1_3.rst`). `make signoff THREADS=8` in a clean clone of that commit,
with an empty `build/` and `HOME`, rebuilt both revisions from the RTL to GDS and passed all 26 of its steps in
2 h 26 min (8,740 s): SIGNOFF PASS for the base and for the row-clamping revision with their goals, sign-off's record
check holding both to `runs/signoff.csv`, and every own check passing, those with a bad case failing on it. Both final
DEFs came out bit for bit as run K's, so the figures above hold for the release.

Still open after release 1.3:

- The start utilization on the frozen outline is 57.5% with the smaller netlist, against the 62% at which the outline
  was frozen (`signoff/pending`).
- Seed 7's survivor 101 differs from the revision at the lambda macro's address pin, and only an APB3 violation at a
  40 ns core clock shows it at a port. The control of `make mutant-proofs` stays undecided, so that target fails
  (`runs/mutants_seed7_proofs.rst`).

Release 1.2
-----------

Release 1.2 changes the row-clamping revision only. The base is release 1.1's, with the same RTL and run H's layout
bit for bit. In the revision, `HEIGHT` may now be written at any time, and no timing exception starts or ends at a
port in either revision's constraints.

- The rule is in the interface document (sections Row clamping, Job acceptance and Resets). Every job is scored with
  one height, whole. A job transferred after `apb_pready` completes the write uses the new height, and one transferred
  before the write's setup phase the old one. The revision transfers a job at the earliest in its fourth cycle at the
  port, one cycle later than the base, and sustained traffic keeps its 32.08 cycles a job. The reset table now gives
  the window in which a core reset lets a write complete without `apb_pslverr` while it clears the register.
- The window row is registered inside the block, `HEIGHT` takes a write two cycles late while job control holds no
  job, and the count goes into a ring of four entries. The one multicycle path left runs from registers to registers
  inside the block, and an assertion checks its condition (`eco/rtl.patch`, `eco/row_clamp.sdc`).
- The bill was counted on run H for each candidate before the patch was settled. It is 181 cells against 193 in
  release 1.1, with 47 new registers on base clock leaves and in the chains (`runs/eco_row_clamp.rst`).
- The bench writes `HEIGHT` at every `clk` offset across job transfers in mid-traffic and accepts exactly one height for
  a job in the write's window, steps each reset and both together across writes, and presents a job to an idle block.
  `make clamp-mutants` shows that a count mixed from two heights and a missing hold each fail it.
- The equivalence hints keep every unit whose RTL the patch leaves alone as the base built it, read from the patch
  rather than set by hand, the check scripts share one preamble, and the revision's picture counts the cells that
  sign-off counts.

Release 1.2 is commit `9f667fb` (`runs/release_1_2.rst`). `make signoff THREADS=8` in a clean clone of that commit,
with an empty `build/` and `HOME`, rebuilt both revisions from the RTL to GDS and passed all 24 of its steps in
3 h 53 min (14,004 s): SIGNOFF PASS for the base and for the row-clamping revision, with sign-off's record check holding both to
`runs/signoff.csv`, and every own check passing and failing on its bad case. The base's final DEF came out bit for bit
as run H's and the revision's as the one signed off for this release, so the figures of that record hold for the
release.

Release 1.1
-----------

Release 1.1 brings the base to its floorplan and hands over timing models that agree with sign-off. No target changed,
the limits are the locked ones and the RTL is frozen as in release 1.0.

- The placement regions hold their whole units, found by query, and are sized at the core's density; the room for the
  row clamp stays free of base cells through detailed placement. Run H is that layout, signed off (`runs/regions_run_h.rst`,
  `runs/signoff_run_h.rst`).
- The row-clamping revision is made again on run H, with its bill counted from run H's routed positions and a stage
  that stops above 200 cells (`runs/eco_row_clamp.rst`).
- The timing models are written on sign-off's extraction with the derates in their output arcs, and every port is
  compared with sign-off (`make check-views`, `runs/port_budget_views.rst`).
- The clock gates' rules are in the specification, and the bench checks them from outside each gate
  (`runs/clock_gate_checks.rst`).

Release 1.1 is commit `28a9eb4` (`runs/release_1_1.rst`). `make signoff THREADS=8` in a clean clone of that commit,
with an empty `build/` and `HOME`, rebuilt both revisions from the RTL to GDS and passed all 23 of its steps in 3 h 15
min: SIGNOFF PASS for the base and for the row-clamping revision, with sign-off's record check holding both to
`runs/signoff.csv`, and every own check passing and failing on its bad case. Both final DEFs came out bit for bit as
run H's and its release 1.1 revision's (the figures of `runs/release_1_1.rst`). To rebuild it, run the same command in a
clean clone of that commit.

Release 1.0 is commit `5f77cb8` (`runs/release_1_0.rst`). To rebuild it, check out that commit in a clean clone and run
`make signoff THREADS=8`, which took 2 h 58 min and passed all 18 of its steps.

Targets and results
-------------------

The base's figures are those of run K's whole sign-off run (layout commit `3544f5a`, `runs/register_reset_run_k.rst`),
and the revision's those of the ECO of `eco/row_clamp.tcl` on run K, from its whole sign-off run, both with `--record`
at that commit and recorded in `runs/signoff.csv`. The clock figures come from `make check-clock` and
`make check-clock-eco`. Figures are at the slow corner (SS, 0.63 V, 100 C) unless the row says otherwise, and every
figure that involves the SRAMs is an estimate, because the fakeram macros have typical views only.

| target | limit | base (run K) | row-clamping revision |
|---|---|---|---|
| core clock, setup | 680 ps | +8.5 ps func, +393.5 ps shift; TNS 0 | +8.5 ps func, +391.0 ps shift; TNS 0 |
| hold, every corner and mode | 8 ps uncertainty | +6.4 ps at FF, +20.3 ps at SS | +6.4 ps at FF, +20.3 ps at SS |
| clock insertion delay (`make check-clock`) | 380 ps | 244.9 to 278.3 ps at SS, 163.4 to 190.6 ps at FF | 244.9 to 278.4 ps, 163.2 to 190.7 ps |
| clock skew (`make check-clock`) | 60 ps | 33.4 ps at SS, 27.2 ps at FF | 33.4 ps, 27.5 ps |
| skew at the port registers of `clk` (sign-off) | 34 ps | 16.4 ps | 16.4 ps |
| throughput, `FIGURE cycles_per_job` | 34 or fewer | 32.08 | 32.08 |
| SLVT share (`make check-layout`) | 25% | 12.2% (15,024 of 123,192 logic cells) | 12.2% |
| static IR drop, VDD and VSS | 3% per rail | 1.58% and 1.38% | 1.53% and 1.37% |
| power on the workload | 219.0 mW (base), 218.7 mW (revision) | 217.62 mW, 151.8 mW of it in the SRAMs | 217.26 mW |
| standard-cell area | 20,220 um2 (base), 20,260 um2 (revision) | 18,137.1 um2 | 18,171.4 um2 |
| DRC, LVS, router DRC, opens | 0 | 0 (DRC on 108 of 540 windows, and on another 108 drawn with seed 7) | 0 (the same two draws) |
| outline, die area | about 1.4:1, 62% at the start; die at most 51,520 um2 | 263.628 x 187.92 um core, 1.40:1, 57.5% at the start (pending), 62.9% at the end; die 51,510 um2 | the same outline |
| size at 8 lanes | about 117,000 cells (corrected plan) | 111,372 synthesized, 123,192 placed | 111,558 in its reference, 123,383 placed |
| coverage | 90% of lines and branches | 99.8% and 99.6% | 99.8% and 99.6% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| ECO disturbance | at most 200 cells added, 600 moved | | 191 added (187, and 4 buffers of the repair), 10 moved, 398 resized |
| placement regions (`make check-layout`) | members inside | east band 15,648 of 15,867 members inside with 219 repeaters on the way in, 52.0% of its rows; window address region 51 of 51, 39.7% | east band the same; window address region 73 of 73 with the change's cells in the room, 4.4% |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |

The requirements estimate the block at about 82,000 placed instances. The trial synthesis at 8 lanes gave about
117,000 cells, and 4 lanes save only 23,500 of them while missing both 8K60 and the 64-cycle bound on pass 1, so the
planned size was corrected rather than the lanes cut (the specification, section Size):

| size at 8 lanes | cells | from |
|---|---|---|
| customer's estimate | about 82,000 placed instances | the requirements |
| corrected plan | about 117,000 (116,786 synthesized) | trial synthesis at commit `aaa1b89` (`runs/synth_shared_banks.rst`) |
| measured | 111,372 synthesized, 123,192 placed | run K's sign-off run |

What is closed
--------------

- The specification (`doc/interface.rst`, `doc/specification.rst`), the floorplan (`doc/floorplan.rst`), the note on the
  channel and pin-access decisions (`doc/channels.rst`, with run H's figures), the integration notes
  (`doc/integration.rst`), the review table (`doc/design_review.rst`, with rows L1 to L5 of release 1.1) and the test
  plan (`doc/testplan.rst`), for both revisions.
- The RTL is frozen since commit `2ebda97`, with the outline fixed in `flow/config.tcl` (core 263.628 x 187.92 um, die
  267.948 x 192.24 um); the revision changes it only through the patches of `eco/`.
- The bit-exact reference model (`model/`), its cases (`tests/cases/`), the frozen RTL (`rtl/`) and the revision's
  patches (`eco/`), each passing all 12 testbench runs, the coverage bars and the mutant bars.
- Synthesis, floorplan with its placement regions, power grid, placement with scan, clock tree, routing, a closing
  stage and the GDS at full size, and the ECO stage on the routed base with its repair and final stages.
- The placement regions hold their units: every register, clock gate and logic gate of their cones stands inside, and
  the room for the row clamp holds no base cell (`make check-floorplan`, `make check-layout`, which run G's layout
  fails). The layout is judged on a trial clock tree before routing (`make check-clock-trial`) and by the paths into and
  out of the band (`make report-paths`).
- The port budgets count from the mean clock arrival at the registers, and the integration notes hand the chip the
  clock-pin insertion delay of each revision (design review S3). The timing models agree with sign-off on every port of
  both revisions within 10 ps or on the pessimistic side (`make check-views`, `make check-views-eco`).
- Equivalence: the equivalence tool proves the base's final netlist equal to the RTL (`make equivalence`) and the
  revision's final netlist equal to the patched RTL (`make equivalence-eco`), guided by hints made from both syntheses
  (`tools/eco_hints.py`). Sign-off's `equiv` pairs the revision's netlist with its gate-level reference register by
  register, and its `rtl` check passes on both revisions (`runs/eco_row_clamp.rst`).
- The project's own checks, each failing on its bad case: `make check-floorplan`, `make check-clock-trial`,
  `make check-layout`, `make check-clock`, `make scan-sim` and `make reset-sim` on the base, and `make check-eco`
  (macros, M8 and M9 grid and clock tree as in the base, every new register on a base leaf and in a chain),
  `make check-layout-eco`, `make check-clock-eco`, `make scan-sim-eco` and `make reset-sim-eco` on the revision.

What is open
------------

- Sign-off's mutant check still counts the five mutants that hold a clock gate open as survivors (seed 0: 110 and 111;
  seed 7: 3, 6 and 12), because its rules keep the bench out of the design. The project's gate runs catch all five
  (`make gate-sim`, `make gate-sim-eco`, `runs/clock_gate_checks.rst`). Seed 7 also leaves three survivors that no
  input shows, so its draw misses the mutant bar by one (25 of 30 against 26); the whole runs keep seed 0
  (`runs/mutants_seed7.rst`).
- The revision's sweep of `HEIGHT` writes shows which height whole jobs took, not that the count settles in its three
  cycles; that rests on timing analysis, and that the hold lasts exactly two cycles on job control's assertion, which
  sign-off's mutant check leaves out. The idle-block case of review finding M2 runs once, with a window half closed by
  holding 16 windows. The revision's worst slew is 290.2 ps against the 320 ps limit, at an update cell of `HEIGHT` on
  the strobe's wire (run K).
- Sign-off's second draw of mutants (seed 7) leaves the same six kinds of survivor in the revision as in the base (25
  of 30); the three clock-gate survivors fail the revision's gate run (`runs/mutants_seed7.rst`).
- The block is above the 110,000 synthesized cells up to which the requirements expect a whole sign-off run to fit
  this machine. Run K's fitted.

Hand-off views
--------------

`make views` and `make views-eco` write each revision's GDS, LEF, Liberty at SS and FF, netlist, sign-off's SPEF, the
constraints of each mode and the worst setup and hold paths of each mode and corner, into `build/spce/views/` and
`build/spce/views_eco/`. They time the layout on sign-off's own extraction, so each follows its revision's whole sign-off
run. The integration notes list them with each revision's clock-pin insertion delay, the models' agreement with
sign-off port by port, and what differs between the two revisions.

Building
--------

The build needs the installed sign-off command `signoff`, OpenROAD, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step. The ASAP7 platform is taken from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the design, bench, mutant and coverage checks beside synthesis, the base layout through GDS, the floorplan, trial-tree, layout and clock checks, the scan and reset simulations, the register file's bench of core resets, the early sign-off check and equivalence |
| `make signoff` | both revisions: the whole sign-off of each final layout, its DRC on a second draw of windows (seed 7), every own check of each, equivalence, the hand-off views and their comparison with sign-off; 2 h 26 min at 8 threads for release 1.3 (3 h 53 min for release 1.2, 3 h 15 min for release 1.1, 2 h 58 min for release 1.0) |
| `make layout` | floorplan, power grid, placement, clock tree, routing, closing and final GDS, each stage saved in `build/spce/STAGE/` |
| `make build/spce/eco_final/spce.odb` | the row-clamping revision: the ECO, repair and final stages on the base's closed database |
| `make eco-source`, `make eco-synth`, `make eco-reference` | the patched copy of the sources in `build/spce_eco/src/`, its synthesis, and the revision's gate-level reference (the change on the base synthesis netlist) |
| `make views`, `make views-eco` | the hand-off views of each revision |
| `make check-views`, `make check-views-eco` | each revision's timing models at SS and FF against its last sign-off run, port by port |
| `make regs-reset-sim`, `make regs-reset-sim-eco` | the bench of the APB side and register file across core resets at every phase of the two clocks, on each revision's RTL |
| `make clamp-mutants` | the revision's bench on copies of its RTL with a count mixed from two heights and without the hold on `HEIGHT`, each of which must fail, and on an unchanged copy |
| `make check-clock-trial`, `make report-paths` | the clock check on the trial tree before routing, and the worst paths into, out of and inside the east band at placement, on the trial tree and routed |
| `make synth`, `make equivalence`, `make equivalence-eco`, `make lint`, `make image`, `make image-eco` | synthesis, equivalence of each revision's final netlist with its RTL, lint, the layout pictures |
| `python3 model/gen_cases.py` | the test cases, from the reference model |

The ECO and its equivalence run in `make signoff` only. CI runs 12 steps at 8 threads (6 for the design checks beside
the layout). A dry run of `.ci/run` on commit `b8ad03f` in a clean clone with an empty `HOME` passed all 12 and the
design checks in 16 minutes, and its final DEF came out bit for bit as run K's. `build/` can be a link to a folder outside the
checkout. A stage is redone when the content of its inputs changes. Open items stand in `signoff/pending` with their figures, and every run that decided something has a record in
`runs/`. The design is flat, so each sign-off run is also its flat timing across the hierarchy.
