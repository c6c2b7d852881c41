Poerava-SPCE
============

Poerava-SPCE is the sub-pel perceptual cost engine of a broadcast video encoder. For each 8x8 luma block it takes the
integer motion vector from integer motion estimation, scores 17 quarter-pel candidates around it with an SSIM and
activity-weighted SSE cost plus lambda times the vector bits, and returns the best. Eight lanes, three shared horizontal
filter banks, one cost unit and 23 SRAM macros run at 1.47 GHz, flat on ASAP7, at 32 cycles a job, enough for one 8K60
channel per engine.

![Routed layout](doc/images/layout.png)

The picture is the final layout of the run in the table below: the 16 window banks along the north edge, the source
macros in the west, the lanes in the middle and the cost unit and selector in the east.

Targets and results
-------------------

Figures are from a clean build of commit `5e35fa0` by `.ci/run` (run C in `runs/README.rst`), at the slow corner (SS,
0.63 V, 100 C) unless the row says otherwise. Timing figures are the flow's own, on its extraction; the sign-off command's
timing, power and IR drop have not been run on this layout yet. Every figure that involves the SRAMs is an estimate,
because the fakeram macros have typical views only.

| target | limit | result | status |
|---|---|---|---|
| core clock, setup at SS after routing | 680 ps | worst slack +6.1 ps | met on the flow's timing |
| hold at FF after routing | 8 ps uncertainty | worst slack +4.8 ps | met on the flow's timing |
| throughput, `FIGURE cycles_per_job` | 34 or fewer | 32.08 | met (bench, workload run) |
| size at 8 lanes | about 82,000 | 116,786 synthesized cells | over, listed as pending |
| router DRC | 0 | 0 | met |
| unrouted or open nets, unconnected supply pins | 0 | 0 | met |
| SLVT share | 25% at most | 15.5% (20,011 of 129,223 placed cells) | met |
| clock insertion delay | 380 ps at most | 344 ps (the lambda macro) | flow's report only, not yet the project's own script |
| clock skew | 60 ps at most | 189 ps (155 to 344 ps over every clk sink) | open |
| outline | about 1.4:1, 62% starting utilization | 263.52 x 187.92 um core, 1.40:1, 61.5% | met, not frozen |
| signal layers | M1 to M7, M8 and M9 power only | as set | met (floorplan check) |
| static IR drop | 3% per rail | not run | open |
| sign-off in func and shift | SIGNOFF PASS | not run in full | open |

What is closed
--------------

- The specification (`doc/interface.rst`, `doc/specification.rst`), the review table (`doc/design_review.rst`) and the
  test plan (`doc/testplan.rst`).
- The bit-exact reference model (`model/`) and its cases (`tests/cases/`).
- The full RTL (`rtl/`), which passes all 12 testbench runs in the sign-off command's simulator.
- Synthesis, the designed floorplan, power grid, placement with scan, clock tree, routing and GDS at full size, with the
  floorplan and layout checks, the early sign-off check and equivalence of the flow's netlist with the RTL in CI.

What is open
------------

- A whole `signoff run` of the routed layout in both modes, with its timing, power, IR drop, DRC and LVS.
- The block is 42% over the planned size, and above the size at which a whole sign-off run was seen to fit this
  machine (`signoff/pending`, `runs/synth_shared_banks.rst`).
- Clock skew, with the project's own insertion and skew script, the scan shift simulation and the four-state simulation.
- Coverage, RTL freeze and the frozen outline, and the row-clamping revision.

Building
--------

The build needs the installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The ASAP7 platform is taken from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: design and bench checks, synthesis, the layout, the floorplan and layout checks, the early sign-off check and equivalence |
| `make synth`, `make synth LANES=4` | synthesis at 8 lanes, or a trial count at another lane count |
| `make layout` | floorplan, power grid, placement, clock tree, routing and final GDS, each stage saved in `build/spce/STAGE/` |
| `make check-floorplan`, `make check-layout` | the placed and routed design against the floorplan, scan and layout targets |
| `make eqcheck`, `make lint`, `make image` | equivalence with the RTL, lint, the layout picture |
| `python3 model/gen_cases.py` | the test cases, from the reference model |

`build/` can be a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.
Open items stand in `signoff/pending` with their figures, and every run that decided something has a record in `runs/`.
