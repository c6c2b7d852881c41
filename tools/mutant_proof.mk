# Equivalence of seed 7's surviving mutants with the row-clamping revision (gatesyn, eqcheck)
#
# Each mutant's copy of the revision's RTL is synthesized as the revision is, and eqcheck compares its netlist with the
# revision's RTL as the reference. The Makefile sets MUTANT_DIR and MUTANT_CLAIMS and calls mutant_proof_rules.

# Claims
# replace: the equivalence flow's own claim, with registers free and the golden powering up as it needs.
# paired: registers one to one; on the whole design it ends in unmatched-registers (exit 2), since synthesis does not
# keep the RTL's registers one to one.
MUTANT_JOB_paired := "registers: paired"
MUTANT_JOB_replace := "mode: replace"

# $(call write_mutant_job,DIR,CLAIM)
define write_mutant_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]" \
	  $(MUTANT_JOB_$2) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "max_reported_differences: 4" \
	  "report_json: 'report.json'" \
	  "trace_vcd: 'difference.vcd'" \
	  "log_file: 'eqcheck.log'" > $1/job.yaml
endef

# $(call run_mutant_job,DIR): the exit code goes to DIR/status, and the recipe goes on, since a difference is the
# expected outcome for some mutants.
define run_mutant_job
	@cd "$$(realpath $1)" && { /usr/bin/time -f 'wall %e s' $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@printf '%-30s exit %s  %s\n' $1 "$$(cat $1/status)" "$$(grep -h 'Verdict' $1/run.log | sed 's/.*Verdict: //' | cut -c1-60)"
endef

# The revision's reference, made once
$(MUTANT_DIR)/reference/in/ref.v: private EQ_DIR := $(MUTANT_DIR)/reference
$(MUTANT_DIR)/reference/in/ref.v: private RTL_FILES := $(addprefix $(MUTANT_DIR)/revision/,$(RTL_FILES))
$(MUTANT_DIR)/reference/in/ref.v: $(MUTANT_DIR)/revision/rtl/spce.sv
	@mkdir -p $(MUTANT_DIR)/reference/in
	$(run_reference)

# $(call mutant_proof_rules,NAME): the mutant's sources, its synthesis and one proof for each claim
define mutant_proof_rules
$(MUTANT_DIR)/$1/synth/$(DESIGN).v: private SYNTH_DIR := $(MUTANT_DIR)/$1/synth
$(MUTANT_DIR)/$1/synth/$(DESIGN).v: private RTL_FILES := $(addprefix $(MUTANT_DIR)/$1/,$(RTL_FILES))
$(MUTANT_DIR)/$1/synth/$(DESIGN).v: $(MUTANT_DIR)/$1/rtl/spce.sv $(SYNTH_TOOL_FILES) $(FLOW_SDC)
	@mkdir -p $(MUTANT_DIR)/$1/synth
	$$(run_synthesis)

$(foreach claim,$(MUTANT_CLAIMS),$(MUTANT_DIR)/$1/$(claim)/status): $(MUTANT_DIR)/$1/%/status: \
  $(MUTANT_DIR)/$1/synth/$(DESIGN).v $(MUTANT_DIR)/reference/in/ref.v tools/mutant_proof.mk
	rm -rf $(MUTANT_DIR)/$1/$$* && mkdir -p $(MUTANT_DIR)/$1/$$*/in
	cp -l $(MUTANT_DIR)/reference/in/ref.v $(MUTANT_DIR)/reference/in/ref.v.boxes $(MUTANT_DIR)/$1/$$*/in/
	cp -rl $(MUTANT_DIR)/$1/synth/stages $(MUTANT_DIR)/$1/$$*/in/stages
	$$(call remove_scan_outputs,$(MUTANT_DIR)/$1/synth/$(DESIGN).v,$(MUTANT_DIR)/$1/$$*/in/net.v)
	$$(call write_mutant_job,$(MUTANT_DIR)/$1/$$*,$$*)
	$$(call run_mutant_job,$(MUTANT_DIR)/$1/$$*)
endef
