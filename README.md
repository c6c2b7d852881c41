Poerava-SPCE
============

Poerava-SPCE is the sub-pel perceptual cost engine of a broadcast video encoder. For each 8x8 luma block it takes the
integer motion vector from integer motion estimation, scores 17 quarter-pel candidates around it with an SSIM and
activity-weighted SSE cost plus lambda times the vector bits, and returns the best. Eight lanes, three shared horizontal
filter banks, one cost unit and 23 SRAM macros run at 1.47 GHz, flat on ASAP7, at 32 cycles a job, enough for one 8K60
channel per engine. A second revision adds row clamping at the picture's last row for a reference cache that no longer
pads pictures, as an ECO on the routed base.

![Routed layout, cells coloured by unit](doc/images/layout.png)

The picture is run G, the signed-off base: the 16 window banks along the north edge with the filter banks and the
reference buffer's registers in their channels, the source CTU and sums macros in the west with the source loader, the
lanes in the middle, the cost unit and selector in the south-east, and the register file on the south edge. The two
outlined regions are the floorplan's placement regions of the cost unit and selector and of the window address
generator, which hold only fill (see What is open). `doc/images/layout_eco.png` shows the revision, with the 182 cells of
its ECO stage in red, in the room beside the window address generator and beside the register file.

Release 1.0
-----------

Release 1.0 is commit `5f77cb8`. One `make signoff THREADS=8` from a clean clone of it rebuilt both revisions from the
RTL to GDS and passed all 18 of its steps in 2 h 58 min: **SIGNOFF PASS** for `spce` (28 checks) and for `spce_eco`
(29 checks), both modes at SS, TT and FF, the DRC of each layout on a second draw of windows (seed 7), every own check of
both revisions, the equivalence runs (the base's final netlist, and the revision's own synthesis, each against its RTL)
and the hand-off views of both (`runs/release_1_0.rst`).
It rebuilt run G's final DEF and the revision's bit for bit. After the release, `make equivalence-eco` was changed to
prove the revision's final netlist itself equal to the patched RTL, and does so on the release's revision layout
(What is closed).

Targets and results
-------------------

The figures are those of the release run, which equal those of the two revisions' earlier sign-off runs: run G for
the base (layout commit `74783fe`, `runs/signoff_run_g.rst`) and the ECO of `eco/row_clamp.tcl` on run G for the
row-clamping revision (`runs/eco_row_clamp.rst`), recorded in `runs/signoff.csv`. Figures are at the slow corner (SS,
0.63 V, 100 C) unless the row says otherwise, and every figure that involves the SRAMs is an estimate, because the
fakeram macros have typical views only.

| target | limit | base (run G) | row-clamping revision |
|---|---|---|---|
| core clock, setup | 680 ps | +20.2 ps func, +383.8 ps shift; TNS 0 | +20.4 ps func, +377.1 ps shift; TNS 0 |
| hold, every corner and mode | 8 ps uncertainty | +7.7 ps at FF, +27.4 ps at SS | +7.7 ps at FF, +27.7 ps at SS |
| clock insertion delay (`make check-clock`) | 380 ps | 254.6 to 297.7 ps at SS, 163.0 to 207.0 ps at FF | 254.9 to 298.0 ps, 163.2 to 207.2 ps |
| clock skew (`make check-clock`) | 60 ps | 43.1 ps at SS, 43.9 ps at FF | 43.1 ps, 44.0 ps |
| throughput, `FIGURE cycles_per_job` | 34 or fewer | 32.08 | 32.08 |
| SLVT share (`make check-layout`) | 25% | 16.1% | 16.1% (21,461 of 133,116 logic cells) |
| static IR drop, VDD and VSS | 3% per rail | 1.57% and 1.78%, in the bank channels | 1.55% and 1.77%, in the bank channels |
| power on the workload | none | 225.8 mW, 151.9 mW of it in the SRAMs | 225.3 mW, 151.9 mW of it in the SRAMs |
| DRC, LVS, router DRC, opens | 0 | 0 (DRC on 108 of 540 windows, and on another 108 drawn with seed 7) | 0 (the same two draws) |
| outline, die area | about 1.4:1, 62% at the start; die at most 51,520 um2 | 263.628 x 187.92 um core, 1.40:1, 61.5% at the start, 68.0% at the end; die 51,510 um2 | the same outline |
| size at 8 lanes | about 117,000 cells (corrected plan) | 116,911 synthesized, 132,919 placed | 117,093 in its reference, 133,116 placed |
| coverage | 90% of lines and branches | 100% and 99.8% | 100% and 99.8% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| ECO disturbance | at most 200 cells added, 600 moved | | 197 added (182 and 15 of the repair), 7 resized, 13 moved by a site or two |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks (release 1.0) | SIGNOFF PASS, 29 checks (release 1.0) |

The requirements estimate the block at about 82,000 placed instances. The trial synthesis at 8 lanes gave about
117,000 cells, and 4 lanes save only 23,500 of them while missing both 8K60 and the 64-cycle bound on pass 1, so the
planned size was corrected rather than the lanes cut (the specification, section Size):

| size at 8 lanes | cells | from |
|---|---|---|
| customer's estimate | about 82,000 placed instances | the requirements |
| corrected plan | about 117,000 (116,786 synthesized) | trial synthesis at commit `aaa1b89` (`runs/synth_shared_banks.rst`) |
| measured | 116,911 synthesized, 132,919 placed | run G's sign-off run |

What is closed
--------------

- The specification (`doc/interface.rst`, `doc/specification.rst`), the floorplan (`doc/floorplan.rst`), the note on the
  channel and pin-access decisions (`doc/channels.rst`), the integration notes (`doc/integration.rst`), the review table
  (`doc/design_review.rst`) and the test plan (`doc/testplan.rst`), for both revisions.
- The RTL is frozen since commit `2ebda97`, with the outline fixed in `flow/config.tcl` (core 263.628 x 187.92 um, die
  267.948 x 192.24 um); the revision changes it only through the patches of `eco/`.
- The bit-exact reference model (`model/`), its cases (`tests/cases/`), the frozen RTL (`rtl/`) and the revision's
  patches (`eco/`), each passing all 12 testbench runs, the coverage bars and the mutant bars.
- Synthesis, floorplan, power grid, placement with scan, clock tree, routing, a closing stage and the GDS at full size,
  and the ECO stage on the routed base with its repair and final stages.
- The port budgets count from the mean clock arrival at the registers, and the integration notes hand the chip the
  clock-pin insertion delay of each revision (design review S3).
- Equivalence: the equivalence tool proves the base's final netlist equal to the RTL (`make equivalence`) and the
  revision's final netlist equal to the patched RTL (`make equivalence-eco`: EQUIVALENT in 97 s on the release's
  revision layout). The revision's proof is guided by hints made from both syntheses (`tools/eco_hints.py`): the base
  synthesis's middle netlists with the changed registers' logic taken from the patched RTL's synthesis. Sign-off's
  `equiv` pairs the revision's netlist with its gate-level reference register by register, and its `rtl` check
  passes on both revisions (`runs/eco_row_clamp.rst`).
- The project's own checks, each failing on its bad case: `make check-floorplan`, `make check-layout`,
  `make check-clock`, `make scan-sim` and `make reset-sim` on the base, and `make check-eco` (macros, M8 and M9 grid and
  clock tree as in the base, every new register on a base leaf and in a chain), `make check-clock-eco`,
  `make scan-sim-eco` and `make reset-sim-eco` on the revision.

What is open
------------

- Mutants drawn with seed 7 leave six survivors in the base (25 of 30 caught against the bar of 26; 19 of 20 in
  control logic) that no committed or probe input shows: three open clock gates, an APB capture that a legal bus cannot
  reveal, and two table entries of lane 2 for offsets that, by the tables, the lane never gets. The whole runs keep seed 0 (`runs/mutants_seed7.rst`).
- The revision needs `HEIGHT` written while no job waits at the job port, because the count takes the job's row over
  three cycles (interface document, section Row clamping).
- The floorplan's two placement regions, the east band of the cost unit and selector and the window address
  generator's, have held only fill since the scan flops replaced their registers at placement, about 11,000 um2 of the
  core. The units sit beside them and every target is met. The fix, keeping the new scan flops in their groups, moves
  the whole placement and is left for a later base.
- The timing models' output arcs are 20 to 58 ps more optimistic than sign-off at SS (`runs/port_budget_views.rst`), so
  the chip keeps that margin on the block's outputs or times them with the netlist and SPEF.
- The note on the channels (`doc/channels.rst`) gives run F's routing figures; run G differs in the closing stage.
- The block is above the 110,000 synthesized cells up to which the requirements expect a whole sign-off run to fit
  this machine. Run G's fitted in about 20 GB.

Hand-off views
--------------

`make views` and `make views-eco` write each revision's GDS, LEF, Liberty at SS and FF, netlist, SPEF, the constraints of
each mode and the worst setup and hold paths of each mode and corner, into `build/spce/views/` and
`build/spce/views_eco/`. The integration notes list them with each revision's clock-pin insertion delay and what differs
between the two.

Building
--------

The build needs the installed sign-off command `signoff`, OpenROAD, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step. The ASAP7 platform is taken from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the design, bench, mutant and coverage checks beside synthesis, the base layout through GDS, the floorplan, layout and clock checks, the scan and reset simulations, the early sign-off check and equivalence |
| `make signoff` | both revisions: the whole sign-off of each final layout, its DRC on a second draw of windows (seed 7), every own check of each, equivalence and the hand-off views; 2 h 58 min at 8 threads for release 1.0 |
| `make layout` | floorplan, power grid, placement, clock tree, routing, closing and final GDS, each stage saved in `build/spce/STAGE/` |
| `make build/spce/eco_final/spce.odb` | the row-clamping revision: the ECO, repair and final stages on the base's closed database |
| `make eco-source`, `make eco-synth`, `make eco-reference` | the patched copy of the sources in `build/spce_eco/src/`, its synthesis, and the revision's gate-level reference (the change on the base synthesis netlist) |
| `make views`, `make views-eco` | the hand-off views of each revision |
| `make synth`, `make equivalence`, `make equivalence-eco`, `make lint`, `make image`, `make image-eco` | synthesis, equivalence of each revision's final netlist with its RTL, lint, the layout pictures |
| `python3 model/gen_cases.py` | the test cases, from the reference model |

The ECO and its equivalence run in `make signoff` only. CI took 26 minutes in its dry run of commit `203b5e3` at 4
threads; the ECO stages (about 8 minutes, most of it the GDS merge), the revision's synthesis, reference, hints and
equivalence (about 7) would take it to about 41, against the aim of 30. `build/` can be a link to a folder outside the checkout. A stage is redone when the content of its inputs
changes. Open items stand in `signoff/pending` with their figures, and every run that decided something has a record in
`runs/`. The design is flat, so each sign-off run is also its flat timing across the hierarchy.
