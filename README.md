Poerava-SPCE
============

Poerava-SPCE is the sub-pel perceptual cost engine of a broadcast video encoder. For each 8x8 luma block it takes the
integer motion vector from integer motion estimation, scores 17 quarter-pel candidates around it with an SSIM and
activity-weighted SSE cost plus lambda times the vector bits, and returns the best. Eight lanes, three shared horizontal
filter banks, one cost unit and 23 SRAM macros run at 1.47 GHz, flat on ASAP7, at 32 cycles a job, enough for one 8K60
channel per engine.

![Routed layout](doc/images/layout.png)

The picture is the final layout of run F with its clock nets and without the other wires: the 16 window banks along
the north edge, the source macros in the west, the lanes in the middle, and the cost unit and selector in their region
in the east. The clock enters at the southwest corner.

RTL freeze
----------

The RTL is frozen as of the commit that added this section. The outline is fixed in `flow/config.tcl`: a core of
263.628 x 187.92 um (49,541 um2, 1.40:1) and a die of 267.948 x 192.24 um (51,510 um2), 61.5% full at the floorplan.
From here on an RTL change needs a reason from a report, a review or a failing test, stated in its commit.

Targets and results
-------------------

Run F, built from commit `2ebda97` (the RTL freeze), gave **SIGNOFF PASS** in a whole sign-off run of both modes at
SS, TT and FF (`runs/signoff_run_f.rst`). `make signoff` from a clean checkout of commit `01530df` then rebuilt the
same layout and passed all eight of its steps in 84 minutes: SIGNOFF PASS with 28 checks, its figures within 2% of
`runs/signoff.csv`, and every own check, with the port check of design review S3 passing only as an open item of
`signoff/pending`. Later commits change no input of the layout or its constraints. Figures are
at the slow corner (SS, 0.63 V, 100 C) unless the row says otherwise, and every figure that involves the SRAMs is an
estimate, because the fakeram macros have typical views only.

| target | limit | result (run F) | status |
|---|---|---|---|
| core clock, setup | 680 ps | +12.5 ps func, +378.5 ps shift (sign-off); TNS 0 | met |
| hold, every corner and mode | 8 ps uncertainty | +6.2 ps at FF, +25.1 ps at SS (sign-off) | met |
| clock insertion delay | 380 ps | 246.9 to 302.9 ps at SS, 162.6 to 214.4 ps at FF (`make check-clock`) | met |
| clock skew | 60 ps | 56.0 ps at SS, 51.8 ps at FF, both modes (`make check-clock`) | met |
| throughput, `FIGURE cycles_per_job` | 34 or fewer | 32.08 | met |
| SLVT share | 25% | 21.5% (28,467 of 132,575 logic cells, `make check-layout`) | met |
| static IR drop | 3% per rail | 2.96% (18.7 mV) at the lambda macro, over the block's own M9 straps | met, with little left for the chip |
| power on the workload | none | 227.9 mW, 151.9 mW of it in the SRAMs | |
| DRC, LVS, router DRC, opens | 0 | 0 (DRC on 108 of 540 windows, as sign-off draws them) | met |
| outline | about 1.4:1, 62% starting utilization | 263.628 x 187.92 um core, 1.40:1, 61.5%, 68.1% at the end | met, frozen |
| size at 8 lanes | about 82,000 | 116,911 synthesized cells, 132,575 placed | over, listed as pending |
| coverage | 90% of lines and branches | 100% and 99.8% | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | met |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |

What is closed
--------------

- The specification (`doc/interface.rst`, `doc/specification.rst`), the floorplan (`doc/floorplan.rst`), the integration
  notes (`doc/integration.rst`), the review table (`doc/design_review.rst`) and the test plan (`doc/testplan.rst`).
- The bit-exact reference model (`model/`) and its cases (`tests/cases/`).
- The full RTL (`rtl/`), frozen, which passes all 12 testbench runs, the coverage bars and the mutant bars.
- Synthesis, floorplan, power grid, placement with scan, clock tree, routing, a closing stage on the routed
  database and the GDS, at full size.
- The project's own checks: `make check-floorplan` (outline, utilization, keep-outs, pin sides, macro orientation,
  the row-clamping room, chains), `make check-layout` (placement, supplies, routing, router DRC, SLVT share, final
  utilization, the flow's slack), `make check-clock` (insertion delay and skew at every corner and mode, and the ports
  against the clock pins), `make scan-sim` (a shift through all 16 chains of the final netlist) and `make reset-sim`
  (a four-state reset of the final netlist and the RTL). Each fails on its own bad case.

What is open
------------

- The block is 42% over the planned size and above the size at which the requirements expect a whole sign-off run to
  fit this machine. Run F's run fitted in 19.8 GB (`signoff/pending`).
- Port budgets counted from the clock pin with no outside latency (design review S3): `ref_ready` misses by 177 ps
  at SS, so the chip must take the block's mean clock arrival (`signoff/pending`, `doc/integration.rst`).
- The block's own IR drop leaves almost none of the 3% to the chip's grid, and the clock skew has 4 ps to spare.
- The row-clamping revision (ECO), with its own sign-off configuration.

Building
--------

The build needs the installed sign-off command `signoff`, OpenROAD, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step. The ASAP7 platform is taken from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the design, bench, mutant and coverage checks beside synthesis, the layout through GDS, the floorplan, layout and clock checks, the scan and reset simulations, the early sign-off check and equivalence |
| `make signoff` | the whole sign-off of the final layout, then every own check and the hand-off views; about two hours |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the constraints of each mode, in `build/spce/views/` |
| `make synth`, `make synth LANES=4` | synthesis at 8 lanes, or a trial count at another lane count |
| `make layout` | floorplan, power grid, placement, clock tree, routing, closing and final GDS, each stage saved in `build/spce/STAGE/` |
| `make equivalence`, `make lint`, `make image` | equivalence with the RTL, lint, the layout picture |
| `python3 model/gen_cases.py` | the test cases, from the reference model |

`build/` can be a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.
Open items stand in `signoff/pending` with their figures, and every run that decided something has a record in `runs/`.
The design is flat, so the one sign-off run is also its flat timing across the hierarchy.
