# Poerava-SPCE: synthesis, layout, equivalence and sign-off
#
# The tools and their options are in tools/tools.mk (see tools/README.rst).

include tools/tools.mk

DESIGN := spce
LANES ?= 8
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_SDC := constraints/spce_flow.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth lint equivalence layout census check-floorplan check-layout check-clock check-clock-trial report-paths gate-sim gate-sim-eco scan-sim reset-sim views signoff-design signoff-early signoff-full signoff image ci clean FORCE \
	eco-source eco-synth eco-reference check-eco check-clock-eco scan-sim-eco reset-sim-eco equivalence-eco views-eco signoff-eco-full image-eco check-layout-eco \
	signoff-drc-sample signoff-eco-drc-sample regs-reset-sim regs-reset-sim-eco
all: synth

# A failed step leaves no output behind, so that the next run does it again. A stage that stops in its reports has
# already written its database.
.DELETE_ON_ERROR:

# Content stamps
# $(call stamp,STAMP,FILES,WORDS) rewrites STAMP only when the files' content or the words change, so a stage that
# depends on it is redone for a real change and never for a new date alone. A missing input fails.
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# Synthesis
# The planned 8 lanes build in synth/. Any other count goes beside it, so that a trial never replaces the layout's netlist.
SYNTH_DIR := $(BUILD)/synth$(if $(filter-out 8,$(LANES)),-lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_FILES),lanes $(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

synth: $(SYNTH_NETLIST)
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/results.txt

# Lint
# The kit's cell and macro models only give the RTL its leaf modules, so their own warnings are turned off.
VERILATOR ?= verilator
LINT_DIR := build/lint
LINT_WAIVERS := lint/waivers.vlt
LINT_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM_DIR)/verilog/fakeram7_128x64.sv \
	$(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_64x21.v

define run_lint
	@printf '`verilator_config\nlint_off -file "$(PLATFORM_DIR)/*"\n' > $(LINT_DIR)/kit.vlt
	@echo "lint: $(words $(RTL_FILES)) files of rtl/"
	@$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(DESIGN) -GLANES=$(LANES) \
	  $(LINT_DIR)/kit.vlt $(LINT_WAIVERS) $(addprefix -v ,$(LINT_MODELS)) $(RTL_FILES)
endef

lint:
	@mkdir -p $(LINT_DIR)
	$(run_lint)

# Layout
# Each stage of flow/ reads the database of the stage before it (the floorplan reads the netlist) and writes
# $(BUILD)/STAGE/$(DESIGN).odb and .def. A stage is redone when its script, the flow's shared settings, the
# layout tool's hooks, the constraints, its own inputs or the database before it change in content.
STAGES := floorplan pdn place cts route close trim final
previous_pdn := floorplan
previous_place := pdn
previous_cts := place
previous_route := cts
previous_close := route
previous_trim := close
previous_final := trim
previous_eco := trim
inputs_place := flow/scan.tcl
inputs_cts := flow/scan.tcl
inputs_close := flow/incremental.tcl flow/recovery.tcl
inputs_trim := flow/faster_paths.tcl
inputs_eco := flow/incremental.tcl
inputs_final := flow/merge_gds.py
FLOW_SHARED := flow/config.tcl flow/setup.tcl flow/regions.tcl
stage_db = $(BUILD)/$1/$(DESIGN).odb
stage_input = $(if $(previous_$1),$(call stage_db,$(previous_$1)),$(SYNTH_NETLIST))

define layout_stage
$(BUILD)/$1/inputs.sha256: $(call stage_input,$1) FORCE
	$$(call stamp,$$@,$(call stage_input,$1) flow/$1.tcl $(FLOW_SHARED) $(FLOW_SDC) $(LAYOUT_TOOL_FILES) $(inputs_$1),$1)

$(call stage_db,$1): $(BUILD)/$1/inputs.sha256
	$$(call run_layout,$1)

.PHONY: $1
$1: $(call stage_db,$1)
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# The stages written in flow/ so far run in order, and the last of them is the flow's end until final exists.
FLOW_STAGES := $(foreach stage,$(STAGES),$(if $(wildcard flow/$(stage).tcl),$(stage)))
LAST_STAGE := $(lastword $(FLOW_STAGES))
layout: $(if $(LAST_STAGE),$(call stage_db,$(LAST_STAGE)))
	@echo "layout stages: $(or $(FLOW_STAGES),none yet)"

# Row-clamping revision
# The change is made on a copy of the frozen sources: the patches of eco/ are applied to rtl/, tb/, model/ and
# tests/ in $(ECO_SOURCE), and the patched generator writes the revision's cases there. Its layout stages run on the
# base's closed database: eco makes the change by the edit script that ECO_EDIT names, eco_repair sizes cells on the
# paths that it slowed, and eco_final writes the revision's views.
ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CASES := clamp
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
FROZEN_SOURCES = $(shell find rtl tb model tests -type f | sort)

$(ECO_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(FROZEN_SOURCES) $(ECO_PATCHES),cases $(ECO_CASES))

$(ECO_SOURCE)/rtl/spce.sv: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	cd $(ECO_SOURCE) && python3 model/gen_cases.py $(ECO_CASES) > gen_cases.log

eco-source: $(ECO_SOURCE)/rtl/spce.sv

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/rtl/spce.sv FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_FILES),lanes $(LANES))

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

eco-synth: $(ECO_SYNTH_NETLIST)
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH_DIR)/results.txt

# The revision's reference netlist: the change made at the gate level on the base synthesis netlist by the logic
# section of the edit script, with plain flip-flops on the clock port for its registers. Outside the change it keeps
# the base synthesis's structure, which the layout of the revision inherits, so that sign-off's equiv check can pair
# the two register by register; the patched RTL's own synthesis differs from it in the arithmetic of the cost unit.
ECO_REFERENCE_DIR := $(ECO_BUILD)/reference
ECO_REFERENCE_NETLIST := $(ECO_REFERENCE_DIR)/$(DESIGN).v

$(ECO_REFERENCE_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) eco/row_clamp_netlist.tcl $(ECO_EDIT) flow/config.tcl,reference)

$(ECO_REFERENCE_NETLIST): $(ECO_REFERENCE_DIR)/inputs.sha256
	$(call run_layout_script,eco/row_clamp_netlist.tcl,$(ECO_REFERENCE_DIR)/reference.log,ECO_NETLIST_IN=$(SYNTH_NETLIST) ECO_NETLIST_OUT=$@ ECO_EDIT=$(ECO_EDIT))

eco-reference: $(ECO_REFERENCE_NETLIST)
	@grep -E '^eco netlist: ' $(ECO_REFERENCE_DIR)/reference.log

ECO_EDIT ?= eco/row_clamp.tcl
previous_eco_repair := eco
previous_eco_final := eco_repair
inputs_eco += $(ECO_EDIT) eco/row_clamp.sdc
inputs_eco_repair := flow/incremental.tcl flow/faster_paths.tcl eco/row_clamp.sdc
inputs_eco_final := flow/final.tcl flow/merge_gds.py eco/row_clamp.sdc
$(foreach stage,eco eco_repair eco_final,$(eval $(call layout_stage,$(stage))))

# Layout checks
# check-floorplan holds the placed database to the floorplan and scan targets, and must fail on the faults of its
# bad case too. check-layout judges the last routed database and the router's report against signoff/pending, and
# must fail on its own bad case. Each run leaves its log in $(CHECK_DIR).
CHECK_DIR := $(BUILD)/checks
FLOORPLAN_CHECK := scripts/check_floorplan.tcl
FLOORPLAN_FAULTS := tests/cases/floorplan_bad.tcl
LAYOUT_CHECK := scripts/check_layout.tcl
LAYOUT_FAULTS := tests/cases/layout_bad.tcl
LAYOUT_CHECK_STAGE ?= $(LAST_STAGE)
LAYOUT_CHECK_DB := $(if $(LAYOUT_CHECK_STAGE),$(call stage_db,$(LAYOUT_CHECK_STAGE)))
LAYOUT_CHECK_SETTINGS = CHECK_DRC=$(BUILD)/$(if $(filter eco eco_final,$(LAYOUT_CHECK_STAGE)),eco_repair,close)/drc.rpt \
	$(if $(filter eco eco_final,$(LAYOUT_CHECK_STAGE)),CHECK_SDC=eco/row_clamp.sdc CHECK_ROOM=0)

# $(call expect_failure,NAME,LOG): the check of LOG must have ended with exit 1 and its own count of failures.
define expect_failure
test $$status -eq 1 && grep -q '^$1: [0-9]* failed' $2 || { echo "$1: the bad case did not fail as it must (exit $$status)"; exit 1; }
endef

check-floorplan: $(call stage_db,place)
	@mkdir -p $(CHECK_DIR)
	@$(call run_layout_check,$(FLOORPLAN_CHECK),$<,,$(CHECK_DIR)/floorplan.log)
	@status=0; $(call run_layout_check,$(FLOORPLAN_CHECK),$<,$(FLOORPLAN_FAULTS),$(CHECK_DIR)/floorplan_bad.log) \
	  || status=$$?; $(call expect_failure,check_floorplan,$(CHECK_DIR)/floorplan_bad.log)

define layout_check
	@test -n "$(filter route close final eco eco_final,$(LAYOUT_CHECK_STAGE))" || { echo "check-layout: the flow does not route yet"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@$(call run_layout_check,$(LAYOUT_CHECK),$<,,$(CHECK_DIR)/layout.log,$(LAYOUT_CHECK_SETTINGS))
	@status=0; $(call run_layout_check,$(LAYOUT_CHECK),$<,$(LAYOUT_FAULTS),$(CHECK_DIR)/layout_bad.log,$(LAYOUT_CHECK_SETTINGS)) \
	  || status=$$?; $(call expect_failure,check_layout,$(CHECK_DIR)/layout_bad.log)
endef

check-layout: $(LAYOUT_CHECK_DB)
	$(layout_check)

check-layout-eco: private LAYOUT_CHECK_STAGE := eco_final
check-layout-eco: private CHECK_DIR := $(BUILD)/checks_eco
check-layout-eco: $(call stage_db,eco_final)
	$(layout_check)

# Clock tree
# check-clock measures the routed tree's insertion delay and skew in each mode at each corner, one session each,
# and must fail on its bad case too.
CLOCK_CHECK := scripts/check_clock.tcl
CLOCK_FAULTS := tests/cases/clock_bad.tcl
CLOCK_VIEWS := func/slow func/fast shift/slow shift/fast

define clock_check
	@mkdir -p $(CHECK_DIR)
	@failed=0; for view in $(CLOCK_VIEWS); do \
	  mode=$${view%/*}; corner=$${view#*/}; \
	  $(call run_layout_check,$(CLOCK_CHECK),$<,,$(CHECK_DIR)/clock_$${mode}_$${corner}.log,CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CLOCK_CHECK_SETTINGS)) \
	    || failed=1; \
	done; test $$failed -eq 0
	@status=0; $(call run_layout_check,$(CLOCK_CHECK),$<,$(CLOCK_FAULTS),$(CHECK_DIR)/clock_bad.log,CHECK_MODE=func CHECK_CORNER=slow $(CLOCK_CHECK_SETTINGS)) \
	  || status=$$?; $(call expect_failure,check_clock,$(CHECK_DIR)/clock_bad.log)
endef

check-clock: $(call stage_db,final)
	$(clock_check)

# The clock stage's trial tree, judged on the placement's wire estimate before anything is routed
check-clock-trial: private CHECK_DIR := $(BUILD)/checks_trial
check-clock-trial: private CLOCK_CHECK_SETTINGS := CHECK_ESTIMATE=1
check-clock-trial: $(call stage_db,cts)
	$(clock_check)

# Worst setup paths into, out of and inside the east band, at placement, on the trial tree and routed
PATH_REPORT := scripts/report_paths.tcl
report-paths: $(call stage_db,final)
	@mkdir -p $(CHECK_DIR)
	$(call run_layout_script,$(PATH_REPORT),$(CHECK_DIR)/paths_place.log,CHECK_DB=$(call stage_db,place) CHECK_OUT=$(CHECK_DIR)/paths_place.rpt)
	$(call run_layout_script,$(PATH_REPORT),$(CHECK_DIR)/paths_cts.log,CHECK_DB=$(call stage_db,cts) CHECK_OUT=$(CHECK_DIR)/paths_cts.rpt)
	$(call run_layout_script,$(PATH_REPORT),$(CHECK_DIR)/paths_final.log,CHECK_DB=$(call stage_db,final) CHECK_OUT=$(CHECK_DIR)/paths_final.rpt)
	@cat $(CHECK_DIR)/paths_place.rpt $(CHECK_DIR)/paths_cts.rpt $(CHECK_DIR)/paths_final.rpt

# The revision's checks write beside the base's, in folders of their own.
check-clock-eco: private CHECK_DIR := $(BUILD)/checks_eco
check-clock-eco: $(call stage_db,eco_final)
	$(clock_check)

# check-eco holds the revision's layout to the base where the change may not touch it: macros, the M8 and M9 grid
# and the clock tree, and puts each new register on a leaf and in a chain of the base. It must fail on its bad case.
ECO_CHECK := scripts/check_eco.tcl
ECO_FAULTS := tests/cases/eco_bad.tcl

check-eco: private CHECK_DIR := $(BUILD)/checks_eco
check-eco: $(call stage_db,eco_final) $(call stage_db,final)
	@mkdir -p $(CHECK_DIR)
	@$(call run_layout_check,$(ECO_CHECK),$(call stage_db,final),,$(CHECK_DIR)/base_facts.log,CHECK_FACTS_OUT=$(CHECK_DIR)/base_facts.tcl)
	@$(call run_layout_check,$(ECO_CHECK),$<,,$(CHECK_DIR)/eco.log,CHECK_BASE_FACTS=$(CHECK_DIR)/base_facts.tcl)
	@status=0; $(call run_layout_check,$(ECO_CHECK),$<,$(ECO_FAULTS),$(CHECK_DIR)/eco_bad.log,CHECK_BASE_FACTS=$(CHECK_DIR)/base_facts.tcl) \
	  || status=$$?; $(call expect_failure,check_eco,$(CHECK_DIR)/eco_bad.log)

# Scan shift and reset simulations
# scan-sim traces the chains of the final netlist and shifts a pattern through all of them. reset-sim resets the
# final netlist and the RTL from unknown registers. Each must fail on its bad copies of the netlist too, which
# tests/cases/ writes into $(SCAN_DIR)/bad.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST := $(BUILD)/final/$(DESIGN).v
SCAN_TRACER := scripts/scan_chains.py
SCAN_CHAINS := $(SCAN_DIR)/chains.hex
SCAN_FAULTS := tests/cases/scan_bad.py
RESET_FAULTS := tests/cases/reset_bad.py
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
NETLIST_PINS := $(CELL_MODEL_DIR) tb/models

# Cell models
# The kit models its cells at RVT only. The LVT and SLVT cells are the same functions, so their models are
# run-time copies with the names changed.
KIT_CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
VT_CELL_MODELS := $(foreach vt,L SL,$(patsubst %.v,$(SCAN_DIR)/cells/%_$(vt).v,$(notdir $(KIT_CELL_MODELS))))
MACRO_MODELS := $(filter-out tb/models/ICG%,$(wildcard tb/models/*.v))
SIM_NETLIST_MODELS := $(KIT_CELL_MODELS) $(VT_CELL_MODELS) $(MACRO_MODELS)

$(SCAN_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(call trace_chains,NETLIST,LOG): the chain tracer's verdict lines; the exit code is the tracer's
define trace_chains
( echo "scan chains: $1, log in $2"; \
  python3 $(SCAN_TRACER) $1 --models $(NETLIST_PINS) $(if $3,--out $3) > $2 2>&1; \
  status=$$?; grep -E '^FAIL ' $2; grep -E '^scan_chains: ' $2 || tail -5 $2; exit $$status )
endef

# The bad copies swap the SI nets of one register in chain 2 and one in chain 9, or leave one SI of chain 5 open.
# The swap must fail in the tracer and, shifted with the good netlist's chains, in the bench.
scan-sim-eco reset-sim-eco: private SCAN_DIR := $(BUILD)/scan_eco
scan-sim-eco reset-sim-eco: private SCAN_NETLIST := $(BUILD)/eco_final/$(DESIGN).v
scan-sim-eco: private SCAN_CHAINS := $(BUILD)/scan_eco/chains.hex
reset-sim-eco: private RTL_FILES := $(ECO_RTL_FILES)

define scan_sim
	@test -n "$(KIT_CELL_MODELS)" || { echo "scan-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/bad
	@$(call trace_chains,$(SCAN_NETLIST),$(SCAN_DIR)/chains.log,$(SCAN_CHAINS))
	@$(call run_scan_sim,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/shift.log)
	@for fault in swap cut; do \
	  python3 $(SCAN_FAULTS) $(SCAN_NETLIST) --models $(NETLIST_PINS) --fault $$fault --out $(SCAN_DIR)/bad/$$fault.v \
	    || exit 1; \
	  status=0; $(call trace_chains,$(SCAN_DIR)/bad/$$fault.v,$(SCAN_DIR)/bad/chains_$$fault.log) || status=$$?; \
	  $(call expect_failure,scan_chains,$(SCAN_DIR)/bad/chains_$$fault.log); \
	done
	@status=0; $(call run_scan_sim,$(SCAN_DIR)/bad/swap.v,$(SCAN_CHAINS),$(SCAN_DIR)/bad/shift_swap.log) \
	  || status=$$?; $(call expect_failure,scan_shift,$(SCAN_DIR)/bad/shift_swap.log)
endef

scan-sim: $(call stage_db,final) $(VT_CELL_MODELS)
	$(scan_sim)

scan-sim-eco: $(call stage_db,eco_final) $(VT_CELL_MODELS)
	$(scan_sim)

# The bad copy takes the reset from the register behind apb_pslverr.
define reset_sim
	@test -n "$(KIT_CELL_MODELS)" || { echo "reset-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/bad
	@$(call run_reset_sim,$(SCAN_NETLIST),$(SCAN_NETLIST) $(addprefix -v ,$(SIM_NETLIST_MODELS)),$(SCAN_DIR)/reset_netlist.log)
	@$(call run_reset_sim,RTL,$(RTL_FILES) $(addprefix -v ,$(wildcard tb/models/*.v)),$(SCAN_DIR)/reset_rtl.log)
	@python3 $(RESET_FAULTS) $(SCAN_NETLIST) --models $(NETLIST_PINS) --out $(SCAN_DIR)/bad/reset.v
	@status=0; $(call run_reset_sim,$(SCAN_DIR)/bad/reset.v,$(SCAN_DIR)/bad/reset.v $(addprefix -v ,$(SIM_NETLIST_MODELS)),$(SCAN_DIR)/bad/reset.log) \
	  || status=$$?; $(call expect_failure,reset_xsim,$(SCAN_DIR)/bad/reset.log)
endef

reset-sim: $(call stage_db,final) $(VT_CELL_MODELS)
	$(reset_sim)

reset-sim-eco: $(call stage_db,eco_final) $(VT_CELL_MODELS) $(ECO_SOURCE)/rtl/spce.sv
	$(reset_sim)

# Register file across core resets
# The APB side, the register file and both reset synchronizers, joined as in the top level, with reads and writes cut
# by a core reset at every step of the access and every phase of pclk against clk. The bench prints the outcomes and
# the boundary of the reset table, and fails on a core answer that changes while the APB side may take it, on a read
# that returns anything but its data or zero with apb_pslverr, and on a lambda write that the outcome does not account for.
REGS_RESET_UNITS := spce_sync spce_reset_sync spce_sram_64x21 spce_apb spce_regs
REGS_RESET_DIR := $(BUILD)/regs_reset
regs_reset_sources = $(filter $(foreach unit,$(REGS_RESET_UNITS),%/$(unit).sv),$(RTL_FILES)) \
	-v $(filter %/fakeram7_64x21.v,$(MACRO_MODELS))

regs-reset-sim-eco: private REGS_RESET_DIR := $(BUILD)/regs_reset_eco
regs-reset-sim-eco: private RTL_FILES := $(ECO_RTL_FILES)

define regs_reset_sim
	@mkdir -p $(REGS_RESET_DIR)
	@$(call run_regs_reset_sim,$(dir $(firstword $(RTL_FILES))),$(regs_reset_sources),$(REGS_RESET_DIR)/regs_reset.log)
endef

regs-reset-sim:
	$(regs_reset_sim)

regs-reset-sim-eco: $(ECO_SOURCE)/rtl/spce.sv
	$(regs_reset_sim)

# Clock-gate runs
# With GATE_WATCH defined the testbench watches the clock pin of every clock gate, and GATE_NETLIST names those pins as
# the netlists do. Sign-off's bench may not look inside the design, so these runs are the project's own: every bench
# run on the RTL and on the final netlist, and one run on a copy of the netlist whose cost-unit gate is held open,
# which must fail.
GATE_FAULTS := tests/cases/gate_bad.py
GATE_DIR := $(BUILD)/gates
gate-sim-eco: private GATE_DIR := $(BUILD)/gates_eco
gate-sim-eco: private SCAN_NETLIST := $(BUILD)/eco_final/$(DESIGN).v
gate-sim-eco: private RTL_FILES := $(ECO_RTL_FILES)
gate-sim-eco: private GATE_BENCH := $(ECO_SOURCE)/tb/spce_tb.sv
gate-sim-eco: private GATE_RUNS_FROM := eco/design.json
GATE_BENCH := tb/spce_tb.sv
GATE_RUNS_FROM := design.json

define gate_sim
	@test -n "$(KIT_CELL_MODELS)" || { echo "gate-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(GATE_DIR)/rtl $(GATE_DIR)/netlist $(GATE_DIR)/bad
	@python3 -c 'import json; print("\n".join(json.load(open("$(GATE_RUNS_FROM)"))["bench"]["plusargs"]))' > $(GATE_DIR)/runs.txt
	@printf '%s\n' $(GATE_BENCH) $(RTL_FILES) $(addprefix -v ,$(wildcard tb/models/*.v)) > $(GATE_DIR)/rtl.f
	@printf '%s\n' $(GATE_BENCH) $(SCAN_NETLIST) $(addprefix -v ,$(SIM_NETLIST_MODELS)) > $(GATE_DIR)/netlist.f
	@echo "gate runs: $(GATE_BENCH) on the RTL and on $(SCAN_NETLIST), logs in $(GATE_DIR)"
	@failed=0; index=0; while read -r args; do \
	  index=$$((index + 1)); \
	  $(call run_gate_sim,$(GATE_DIR)/rtl.f,$$args,$(GATE_DIR)/rtl/run$$index.log) || failed=$$((failed + 1)); \
	  $(call run_gate_sim,$(GATE_DIR)/netlist.f,$$args,$(GATE_DIR)/netlist/run$$index.log,GATE_NETLIST) || failed=$$((failed + 1)); \
	done < $(GATE_DIR)/runs.txt; \
	echo "gate_sim: $$failed of $$((2 * index)) runs failed"; test $$failed -eq 0 -a $$index -gt 0
	@python3 $(GATE_FAULTS) $(SCAN_NETLIST) $(GATE_DIR)/bad/open.v
	@printf '%s\n' $(GATE_BENCH) $(GATE_DIR)/bad/open.v $(addprefix -v ,$(SIM_NETLIST_MODELS)) > $(GATE_DIR)/bad/open.f
	@status=0; $(call run_gate_sim,$(GATE_DIR)/bad/open.f,$$(head -1 $(GATE_DIR)/runs.txt),$(GATE_DIR)/bad/open.log,GATE_NETLIST) \
	  || status=$$?; test $$status -ne 0 && grep -q 'gate: clock of u_cost.u_gate' $(GATE_DIR)/bad/open.log \
	  || { echo "gate-sim: the open gate was not caught (exit $$status)"; exit 1; }
endef

gate-sim: $(call stage_db,final) $(VT_CELL_MODELS)
	$(gate_sim)

gate-sim-eco: $(call stage_db,eco_final) $(VT_CELL_MODELS) $(ECO_SOURCE)/rtl/spce.sv
	$(gate_sim)

# Faults of the row clamp
# Copies of the revision's RTL in which part of HEIGHT loads a cycle early (a count mixed from two heights) or job
# control ignores the hold on HEIGHT. The HEIGHT sweep must fail on each by its own checks, and pass on an unchanged copy.
CLAMP_MUTANT_DIR := $(ECO_BUILD)/mutants
CLAMP_MUTANT_RUN := +test=clamp_sweep +cases=$(ECO_SOURCE)/tests/cases
CLAMP_MUTANTS := clean mixed_count no_hold

.PHONY: clamp-mutants
clamp-mutants: $(ECO_SOURCE)/rtl/spce.sv
	@python3 tests/cases/clamp_mutants.py prepare $(ECO_SOURCE) $(CLAMP_MUTANT_DIR) $(ECO_RTL_FILES)
	@for mutant in $(CLAMP_MUTANTS); do \
	  { status=0; $(call run_gate_sim,$(CLAMP_MUTANT_DIR)/$$mutant/sim.f,$(CLAMP_MUTANT_RUN),$(CLAMP_MUTANT_DIR)/$$mutant/run.log) \
	    || status=$$?; echo $$status > $(CLAMP_MUTANT_DIR)/$$mutant/status; } & \
	done; wait
	@python3 tests/cases/clamp_mutants.py judge $(CLAMP_MUTANT_DIR) $(CLAMP_MUTANTS)

# Hand-off views
# The Liberty model of each corner comes from a session of its own, and the constraints of each mode as the timer
# reads them. GDS, netlist and parasitics are the final stage's.
VIEW_DIR := $(BUILD)/views

VIEW_DIR_ECO := $(BUILD)/views_eco
VIEW_INPUTS := flow/views.tcl flow/libraries.tcl flow/config.tcl constraints/spce_func.sdc constraints/spce_shift.sdc

# $(call write_views,REVISION,STAGE,FOLDER): a session for each mode and corner, then the stage's GDS, netlist and SPEF
define write_views
	$(call run_layout_script,flow/views.tcl,$3/func_slow.log,VIEW_REVISION=$1 VIEW_MODE=func VIEW_CORNER=slow)
	$(call run_layout_script,flow/views.tcl,$3/func_fast.log,VIEW_REVISION=$1 VIEW_MODE=func VIEW_CORNER=fast)
	$(call run_layout_script,flow/views.tcl,$3/shift_slow.log,VIEW_REVISION=$1 VIEW_MODE=shift VIEW_CORNER=slow)
	$(call run_layout_script,flow/views.tcl,$3/shift_fast.log,VIEW_REVISION=$1 VIEW_MODE=shift VIEW_CORNER=fast)
	cp $(addprefix $(BUILD)/$2/$(DESIGN).,gds v) $3/
	for corner in SS TT FF; do cp $$VIEW_PARASITICS/$$corner.spef $3/$(DESIGN)_$$corner.spef; done
endef

$(VIEW_DIR)/inputs.sha256: $(call stage_db,final) FORCE
	$(call stamp,$@,$(call stage_db,final) $(VIEW_INPUTS) $(VIEW_SIGNOFF)/parasitics/SS.spef,views)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/inputs.sha256
	$(call write_views,base,final,$(VIEW_DIR))

views: $(VIEW_DIR)/$(DESIGN).lef
	@ls $(VIEW_DIR)

# The views time each layout on sign-off's extraction of it, so they follow that layout's whole sign-off run.
VIEW_SIGNOFF := build/signoff/$(DESIGN)
VIEW_SIGNOFF_ECO := build/signoff/$(DESIGN)_eco
$(VIEW_DIR)/$(DESIGN).lef: export VIEW_PARASITICS := $(VIEW_SIGNOFF)/parasitics

$(VIEW_DIR_ECO)/inputs.sha256: $(call stage_db,eco_final) FORCE
	$(call stamp,$@,$(call stage_db,eco_final) $(VIEW_INPUTS) eco/row_clamp.sdc $(VIEW_SIGNOFF_ECO)/parasitics/SS.spef,views)

$(VIEW_DIR_ECO)/$(DESIGN).lef: export VIEW_PARASITICS := $(VIEW_SIGNOFF_ECO)/parasitics
$(VIEW_DIR_ECO)/$(DESIGN).lef: $(VIEW_DIR_ECO)/inputs.sha256
	$(call write_views,eco,eco_final,$(VIEW_DIR_ECO))

views-eco: $(VIEW_DIR_ECO)/$(DESIGN).lef
	@ls $(VIEW_DIR_ECO)

# Timing models against sign-off
# check-views writes the functional timing models of a layout folder (VIEW_CHECK_LAYOUT) on the extraction of a
# sign-off folder of the same layout (VIEW_CHECK_SIGNOFF), and compares every port at SS and FF with sign-off's own
# slack. It fails where a model is more than 10 ps optimistic. The folders default to the final stage and its last
# whole sign-off run, and check-views-eco does the same for the row-clamping revision.
.PHONY: check-views check-views-eco
VIEW_COMPARE := scripts/compare_views.py
VIEW_CHECK_LAYOUT ?= $(BUILD)/final
VIEW_CHECK_SIGNOFF ?= $(VIEW_SIGNOFF)
VIEW_CHECK_DIR ?= $(BUILD)/views_check
VIEW_CHECK_LAYOUT_ECO ?= $(BUILD)/eco_final
VIEW_CHECK_SIGNOFF_ECO ?= $(VIEW_SIGNOFF_ECO)
VIEW_CHECK_DIR_ECO ?= $(BUILD)/views_check_eco

# $(call views_check,REVISION,LAYOUT,SIGNOFF,FOLDER)
define views_check
	@mkdir -p $4/views
	$(call run_layout_script,flow/views.tcl,$4/views/func_slow.log,VIEW_REVISION=$1 VIEW_MODE=func VIEW_CORNER=slow VIEW_DB=$2/$(DESIGN).odb VIEW_DIR=$4/views VIEW_PARASITICS=$3/parasitics)
	$(call run_layout_script,flow/views.tcl,$4/views/func_fast.log,VIEW_REVISION=$1 VIEW_MODE=func VIEW_CORNER=fast VIEW_DB=$2/$(DESIGN).odb VIEW_DIR=$4/views VIEW_PARASITICS=$3/parasitics)
	@echo "compare_views: $4/views against $3, log in $4/compare.log"
	@python3 $(VIEW_COMPARE) --views $4/views --signoff $3 --revision $1 --work $4/top > $4/compare.log; \
	  status=$$?; grep -E '^(SS|FF) |^summary |^compare_views:' $4/compare.log; exit $$status
endef

check-views:
	$(call views_check,base,$(VIEW_CHECK_LAYOUT),$(VIEW_CHECK_SIGNOFF),$(VIEW_CHECK_DIR))

check-views-eco:
	$(call views_check,eco,$(VIEW_CHECK_LAYOUT_ECO),$(VIEW_CHECK_SIGNOFF_ECO),$(VIEW_CHECK_DIR_ECO))

# Equivalence
# The flow's last netlist (the synthesized one until a layout stage exists) against the RTL.
EQ_DIR := $(BUILD)/equivalence
EQ_NETLIST := $(if $(LAST_STAGE),$(EQ_DIR)/$(LAST_STAGE).v,$(SYNTH_NETLIST))

ifneq ($(LAST_STAGE),)
$(EQ_NETLIST): $(call stage_db,$(LAST_STAGE))
	@mkdir -p $(EQ_DIR)
	$(call write_layout_netlist,$<,$@)
endif

# The hints are the synthesis's inner stages; the revision's recipe writes its own (EQ_STAGES).
EQ_STAGES = cp -rl $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages

define equivalence_recipe
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml
	mkdir -p $(EQ_DIR)/in
	$(EQ_STAGES)
	$(call remove_scan_outputs,$(EQ_NETLIST),$(EQ_DIR)/in/net.v)
	$(run_reference)
	$(write_equivalence_job)
	$(run_equivalence)
endef

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(equivalence_recipe)

# The revision's layout netlist against its patched RTL
# The ECO's netlist is the base layout's with the change added cell by cell. The hints that guide the proof are the
# base synthesis's inner stages with the changed registers' logic taken from the patched RTL's own synthesis, except
# in the units whose RTL the patch leaves alone (ECO_HINT_KEEP, read from the patch and the top level); there the hints
# keep the base's structure, which the revision's layout inherits. Sign-off's equiv check pairs the
# netlist with its gate-level reference (make eco-reference) register by register.
EQ_DIR_ECO := $(BUILD)/equivalence_eco
EQ_NETLIST_ECO := $(EQ_DIR_ECO)/eco_final.v
ECO_HINT_KEEP = $(shell python3 scripts/unchanged_units.py eco/rtl.patch rtl/spce.sv)

$(EQ_NETLIST_ECO): $(call stage_db,eco_final)
	@mkdir -p $(EQ_DIR_ECO)
	$(call write_layout_netlist,$<,$@)

equivalence-eco: private EQ_DIR := $(EQ_DIR_ECO)
equivalence-eco: private EQ_NETLIST := $(EQ_NETLIST_ECO)
equivalence-eco: private RTL_FILES := $(ECO_RTL_FILES)
equivalence-eco: private EQ_STAGES = $(call write_revision_hints,$(SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/stages,$(EQ_DIR_ECO)/in/stages,$(ECO_HINT_KEEP),$(EQ_DIR_ECO)/hints.log)
equivalence-eco: $(EQ_NETLIST_ECO) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	$(equivalence_recipe)

# Sign-off
SIGNOFF ?= signoff
define run_signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $1
endef

# The early check takes the placed layout once the flow places, and the synthesized netlist before that.
EARLY_STAGE := $(if $(filter place,$(FLOW_STAGES)),place)
EARLY_INPUT := $(if $(EARLY_STAGE),$(BUILD)/place/$(DESIGN).def,$(SYNTH_NETLIST))

# The checks of CI's own sign-off step: the RTL and its testbench, with mutants and, from RTL freeze on, coverage.
DESIGN_CHECKS := lock,design,bench,mutants,coverage
signoff-design:
	$(call run_signoff,--only $(DESIGN_CHECKS) --out build/signoff/$(DESIGN).design)

signoff-early: $(if $(EARLY_STAGE),$(call stage_db,place),$(SYNTH_NETLIST))
	$(call run_signoff,--early $(EARLY_INPUT))

# The whole sign-off of the final layout, then the project's own checks and the hand-off views. Every step runs even
# after a failure, and the target fails if one did.
SIGNOFF_STEPS := signoff-full signoff-drc-sample check-floorplan check-clock-trial check-layout check-clock scan-sim reset-sim gate-sim regs-reset-sim \
	equivalence views check-views signoff-eco-full signoff-eco-drc-sample check-eco check-layout-eco check-clock-eco scan-sim-eco \
	reset-sim-eco gate-sim-eco regs-reset-sim-eco clamp-mutants equivalence-eco views-eco check-views-eco
# The whole runs draw their sampled points (the DRC windows among them) and their mutants with the command's own seed,
# as runs F and G did. Each revision's layout is then checked once more on the DRC windows of another draw,
# DRC_SAMPLE_SEED. A whole run with that seed would draw other mutants too: seed 7's draw of the base left five
# survivors that no output shows (runs/mutants_seed7.rst).
DRC_SAMPLE_SEED ?= 7
signoff-full: layout
	@test "$(LAST_STAGE)" = final || { echo "signoff: the flow has no final stage yet"; exit 1; }
	$(call run_signoff)

signoff-eco-full: private SIGNOFF_CONFIG := $(ECO_SIGNOFF_CONFIG)
signoff-eco-full: $(call stage_db,eco_final) $(ECO_REFERENCE_NETLIST) $(ECO_SOURCE)/rtl/spce.sv
	$(call run_signoff)

signoff-drc-sample: layout
	$(call run_signoff,--only drc --seed $(DRC_SAMPLE_SEED) --out build/signoff/$(DESIGN).drc$(DRC_SAMPLE_SEED))

signoff-eco-drc-sample: private SIGNOFF_CONFIG := $(ECO_SIGNOFF_CONFIG)
signoff-eco-drc-sample: $(call stage_db,eco_final) $(ECO_REFERENCE_NETLIST) $(ECO_SOURCE)/rtl/spce.sv
	$(call run_signoff,--only drc --seed $(DRC_SAMPLE_SEED) --out build/signoff/$(DESIGN)_eco.drc$(DRC_SAMPLE_SEED))

signoff:
	@$(call run_steps,$(SIGNOFF_STEPS))

# Seed 7's surviving mutants on the row-clamping revision
# Each mutant's RTL is proved equal to the revision's, or shown to differ, and the target fails when an outcome is not
# the recorded one (run record "Seed 7's survivors on the revision, proved"). The control moves mutant 27's change to
# a row whose constant lane 2 does use, so the paired proof must find it.
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_CLAIMS := replace
MUTANT_EXPECT := 26:0 27:0 101:1 control:1
MUTANT_NAMES := $(foreach pair,$(MUTANT_EXPECT),$(firstword $(subst :, ,$(pair))))
include tools/mutant_proof.mk

$(MUTANT_DIR)/revision/rtl/spce.sv: $(RTL_FILES) eco/rtl.patch
	rm -rf $(MUTANT_DIR)/revision
	mkdir -p $(MUTANT_DIR)/revision
	cp -r rtl $(MUTANT_DIR)/revision/
	patch -p1 -s -d $(MUTANT_DIR)/revision < eco/rtl.patch

$(MUTANT_DIR)/%/rtl/spce.sv: $(MUTANT_DIR)/revision/rtl/spce.sv scripts/mutant_proof_sources.py
	python3 scripts/mutant_proof_sources.py $(MUTANT_DIR)/revision/rtl $(MUTANT_DIR)/$*/rtl $*

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_proof_rules,$(name))))

.PHONY: mutant-proofs
mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(foreach claim,$(MUTANT_CLAIMS),$(MUTANT_DIR)/$(name)/$(claim)/status))
	@status=0; for pair in $(MUTANT_EXPECT); do mutant=$${pair%:*}; expected=$${pair#*:}; \
	  for claim in $(MUTANT_CLAIMS); do found=$$(cat $(MUTANT_DIR)/$$mutant/$$claim/status); \
	    if [ "$$found" = "$$expected" ]; then echo "ok   mutant $$mutant, $$claim: exit $$found"; \
	    else echo "FAIL mutant $$mutant, $$claim: exit $$found, expected $$expected"; status=1; fi; \
	  done; \
	done; exit $$status

# Census of the final layout: cells, area and power by kind, hold cells by the class of path they fix and the stage
# that added them. Power comes from sign-off's table of instances, when a whole sign-off run has left one.
CENSUS_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
census: $(call stage_db,final)
	@mkdir -p $(BUILD)/census
	python3 scripts/cell_census.py $(BUILD)/final/$(DESIGN).def --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --netlist $(SYNTH_NETLIST) \
	  $(if $(wildcard $(CENSUS_POWER)),--power $(CENSUS_POWER)) \
	  $(foreach stage,place cts route,--stage $(stage) $(BUILD)/$(stage)/$(DESIGN).def) > $(BUILD)/census/census.txt
	@cat $(BUILD)/census/census.txt

# Layout pictures for the README, with the cells coloured by unit and reduced to 64 colours
define draw_layout
	python3 scripts/layout_image.py $(BUILD)/$1/$(DESIGN).def $(BUILD)/$1/layout.png $3 > $(BUILD)/$1/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/image.log; exit 1; }
	convert $(BUILD)/$1/layout.png -colors 64 doc/images/$2
endef

image: $(call stage_db,final)
	$(call draw_layout,final,layout.png)

image-eco: $(call stage_db,eco_final) $(call stage_db,final)
	$(call draw_layout,eco_final,layout_eco.png,$(BUILD)/final/$(DESIGN).def)

# Continuous integration
# Every step runs even after a failure, so that one run shows all that is broken. The tools come with the machine,
# so a missing one fails the run rather than skipping its step. The GDS merge of the final stage needs KLayout. The
# design checks need only the sources, so they run beside the layout steps on fewer cores.
CI_STEPS := synth layout check-floorplan check-clock-trial check-layout check-clock scan-sim reset-sim gate-sim regs-reset-sim signoff-early \
	equivalence
CI_DESIGN_THREADS ?= 6

# $(call run_steps,STEPS) makes each step in turn, reports its time, and fails at the end if one failed.
define run_steps
passed=0; failed=0; \
for step in $1; do \
  echo "== $$step"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
  echo "== $$step took $$(( $$(date +%s) - start )) s"; \
done; \
echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

ci:
	@for tool in $(TOOL_COMMANDS) $(SIGNOFF) klayout; do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@mkdir -p build/signoff
	@{ start=$$(date +%s); $(MAKE) --no-print-directory signoff-design THREADS=$(CI_DESIGN_THREADS) > build/signoff/ci_design.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > build/signoff/ci_design.status; } & \
	$(call run_steps,$(CI_STEPS)) || layout_failed=1; \
	wait; read status seconds < build/signoff/ci_design.status; \
	echo "== signoff-design"; cat build/signoff/ci_design.log; echo "== signoff-design took $$seconds s"; \
	if [ $$status -ne 0 ]; then echo "failed: signoff-design"; fi; \
	test $$status -eq 0 && test -z "$$layout_failed"

clean:
	rm -rf $(BUILD) build/lint build/signoff

FORCE:
