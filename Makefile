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

.PHONY: all synth lint eqcheck layout check-layout signoff-design signoff-early signoff ci clean FORCE
all: synth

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
LINT_DIR := build/lint
lint:
	@mkdir -p $(LINT_DIR)
	$(run_lint)

# Layout
# Each stage of flow/ reads the database of the stage before it (the floorplan reads the netlist) and writes
# $(BUILD)/STAGE/$(DESIGN).odb and .def. A stage is redone when its script, the flow's shared settings, the
# constraints or the database before it change in content.
STAGES := floorplan pdn place cts route final
previous_pdn := floorplan
previous_place := pdn
previous_cts := place
previous_route := cts
previous_final := route
FLOW_SHARED := $(filter-out $(STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))
stage_db = $(BUILD)/$1/$(DESIGN).odb
stage_input = $(if $(previous_$1),$(call stage_db,$(previous_$1)),$(SYNTH_NETLIST))

define layout_stage
$(BUILD)/$1/inputs.sha256: $(call stage_input,$1) FORCE
	$$(call stamp,$$@,$(call stage_input,$1) flow/$1.tcl $(FLOW_SHARED) $(FLOW_SDC),$1)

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

# Floorplan and scan checks of the placed layout
LAYOUT_CHECK := scripts/check_floorplan.tcl
check-layout: $(if $(filter place,$(FLOW_STAGES)),$(call stage_db,place))
	@if [ -z "$(filter place,$(FLOW_STAGES))" ]; then echo "check-layout: the flow does not place yet"; \
	else $(call run_layout_check,$(call stage_db,place)); fi

# Equivalence
# The flow's last netlist (the synthesized one until a layout stage exists) against the RTL.
EQ_DIR := $(BUILD)/eqcheck
EQ_NETLIST := $(if $(LAST_STAGE),$(EQ_DIR)/$(LAST_STAGE).v,$(SYNTH_NETLIST))

ifneq ($(LAST_STAGE),)
$(EQ_NETLIST): $(call stage_db,$(LAST_STAGE))
	@mkdir -p $(EQ_DIR)
	$(call write_layout_netlist,$<,$@)
endif

eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml
	mkdir -p $(EQ_DIR)/in
	cp -rl $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call remove_scan_outputs,$(EQ_NETLIST),$(EQ_DIR)/in/net.v)
	$(run_reference)
	$(write_equivalence_job)
	$(run_equivalence)

# Sign-off
# The early check takes the placed layout once the flow places, and the synthesized netlist before that.
EARLY_STAGE := $(if $(filter place,$(FLOW_STAGES)),place)
EARLY_INPUT := $(if $(EARLY_STAGE),$(BUILD)/place/$(DESIGN).def,$(SYNTH_NETLIST))

signoff-design:
	$(call run_signoff,--only lock$(comma)design$(comma)bench --out build/signoff/$(DESIGN).design)

signoff-early: $(if $(EARLY_STAGE),$(call stage_db,place),$(SYNTH_NETLIST))
	$(call run_signoff,--early $(EARLY_INPUT))

signoff: layout
	@test "$(LAST_STAGE)" = final || { echo "signoff: the flow has no final stage yet"; exit 1; }
	$(call run_signoff)

# Continuous integration
# Every step runs even after a failure, so that one run shows all that is broken. The tools come with the machine,
# so a missing one fails the run rather than skipping its step.
CI_STEPS := signoff-design synth layout check-layout signoff-early eqcheck
ci:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/lint build/signoff

FORCE:
