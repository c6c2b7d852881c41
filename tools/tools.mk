# Tool commands and options for every step of the build
#
# The Makefile names steps, inputs and outputs; what runs them, and how, is set here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x21

# Synthesis
# tools/synth.tcl reads its inputs from the environment. The run record makes the exit code tell whether the run ended.
define run_synthesis
	@echo "synthesis: $(DESIGN), LANES=$(LANES), into $(SYNTH_DIR)"
	@SYNTH_TOP=$(DESIGN) SYNTH_LANES=$(LANES) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(SYNTH_DIR)/synth.log || true
endef
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# Layout
# Each stage script of flow/ runs in a session of its own and reads the stage before it. The settings and reports
# that only laypnr has come from layout_hooks.tcl, which flow/setup.tcl sources at the end.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_TOOL_FILES := $(LAYOUT_HOOKS)

define run_layout
	@echo "layout: $1, log in $(BUILD)/$1/$1.log"
	@SPCE_BUILD_DIR=$(BUILD) SPCE_NETLIST=$(SYNTH_NETLIST) SPCE_FLOW_SDC=$(FLOW_SDC) SPCE_LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(if $(ECO_EDIT),SPCE_ECO_EDIT=$(ECO_EDIT)) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$1/$1.log flow/$1.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$1/$1.log; exit 1; }
endef

# $(call run_layout_script,SCRIPT,LOG,SETTINGS) runs a layout script outside the stages, such as the hand-off views,
# with the settings as environment variables.
define run_layout_script
	@echo "layout: $1 $3, log in $2"
	@$3 SPCE_BUILD_DIR=$(BUILD) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $2 $1 > /dev/null \
	  || { tail -20 $2; exit 1; }
endef

# Netlist of a layout stage, for the equivalence check; physical cells are left out.
define write_layout_netlist
	@echo "netlist: $1 to $2"
	@NETLIST_DB=$1 NETLIST_FILE=$2 $(LAYPNR) -exit -no_init -no_splash tools/netlist.tcl > $(dir $2)netlist.log 2>&1 \
	  || { tail -20 $(dir $2)netlist.log; exit 1; }
endef

# Equivalence
# The reference is the RTL as words, without scan_out, which the RTL ties low and the layout drives from the chains.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with inputs in in/.
EQ_VT := LVT RVT SLVT
EQ_LIBS := $(foreach vt,$(EQ_VT),$(wildcard $(foreach group,SIMPLE AO OA INVBUF,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

define run_reference
	@echo "reference: the RTL without scan_out, into $(EQ_DIR)/in/ref.v"
	@$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
endef

# $(call write_revision_hints,BASE_STAGES,REVISION_STAGES,OUT,KEEP_UNITS,LOG): the middle netlists and ladder that
# guide eqcheck from the patched RTL to the revision's layout netlist, made from the inner stages (--stages) of the
# base's and the patched RTL's syntheses by eco_hints.py.
define write_revision_hints
	@echo "hints: $3 from $1 and $2, log in $5"
	@python3 tools/eco_hints.py $1 $2 $3 $4 > $5 2>&1 || { tail -20 $5; exit 1; }
endef

# Scan outputs come off a copy of the netlist too, as plain wires; a netlist without the port fails.
define remove_scan_outputs
	@echo "netlist: $1 without scan_out, into $2"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); end = text.index(");") + 2; \
	  head, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", text[:end], count=1); \
	  body, outputs = re.subn(r"\boutput(\s+\[15:0\]\s+scan_out\s*;)", r"wire\1", text[end:], count=1); \
	  sys.exit("no scan_out port in " + sys.argv[1]) if ports + outputs != 2 else open(sys.argv[2], "w").write(head + body)' $1 $2
endef

# Two clocks need control_rule off, so glitches and crossings are left to sign-off's crossing check.
define write_equivalence_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
endef
comma := ,
space := $(subst ,, )

define run_equivalence
	@echo "equivalence: $(EQ_DIR)/run.log"
	@cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status
endef

# Simulation of the scan shift and reset benches
# The simulator runs four-state and starts every register and memory unknown. Gate-level runs take the kit's
# cell models without their timing (-nospecify), so every cell is a zero-delay gate.
SIM_THREADS := 4

# $(call run_scan_sim,NETLIST,CHAINS,LOG) shifts through every chain of NETLIST as CHAINS describes them, and prints
# the chain lines and the final line. The exit code is the simulator's.
define run_scan_sim
( echo "scan shift: $1 with $2, log in $3"; \
  printf '%s\n' tb/spce_scan_tb.sv $1 $(addprefix -v ,$(SIM_NETLIST_MODELS)) > $(basename $3).f; \
  $(POPPY) sim -f $(basename $3).f --top spce_scan_tb -nospecify --threads $(SIM_THREADS) +chains=$2 > $3 2>&1; \
  status=$$?; grep -E '^(ok|FAIL) ' $3; grep -E '^scan_shift: ' $3 || tail -5 $3; exit $$status )
endef

# $(call run_reset_sim,NAME,SOURCES,LOG) resets the design of SOURCES (RTL or a netlist, with its models) from
# unknown registers, and prints what was unknown and the final line.
define run_reset_sim
( echo "reset from unknown registers: $1, log in $3"; \
  printf '%s\n' tb/spce_reset_xsim_tb.sv $2 > $(basename $3).f; \
  $(POPPY) sim -f $(basename $3).f --top spce_reset_xsim_tb -nospecify --threads $(SIM_THREADS) > $3 2>&1; \
  status=$$?; grep -E '^(ok|FAIL|note:) |^[a-z_]+ is |^apb: ' $3; grep -E '^reset_xsim: [0-9]' $3 || tail -5 $3; exit $$status )
endef

# $(call run_gate_sim,FILES,PLUSARGS,LOG,DEFINES) runs the testbench once on the sources that the list file FILES names,
# with the clock-gate watch and any further defines, and prints its gate line and verdict. The exit code is the
# simulator's.
define run_gate_sim
( $(POPPY) sim -f $1 --top spce_tb -nospecify --threads 1 -DGATE_WATCH $(addprefix -D,$4) $2 +period_ns=0.68 > $3 2>&1; \
  status=$$?; printf '%-8s %-34s %s %s\n' $(notdir $(patsubst %/,%,$(dir $3))) "$2" "$$(grep -h '^gates:' $3)" \
    "$$(grep -hE '^BENCH (PASS|FAIL)' $3 || echo 'no verdict')"; \
  exit $$status )
endef

# $(call run_regs_reset_sim,NAME,SOURCES,LOG) runs the register file's bench of core resets across APB accesses on
# SOURCES, and prints its sweep, boundary and failure lines and the final line. It fails on the simulator's exit code
# and on a log without a passing final line.
define run_regs_reset_sim
( echo "register file across core resets: $1, log in $3"; \
  printf '%s\n' tb/spce_regs_reset_tb.sv $2 > $(basename $3).f; \
  $(POPPY) sim -f $(basename $3).f --top spce_regs_reset_tb --threads 1 > $3 2>&1; \
  status=$$?; grep -E '^(sweep|boundary|FAIL) ' $3; grep -E '^regs_reset: [0-9]' $3 || tail -5 $3; \
  grep -qE '^regs_reset: 0 faults .*PASS$$' $3 || status=1; exit $$status )
endef

# Layout checks
# $(call run_layout_check,SCRIPT,DATABASE,EDIT,LOG,SETTINGS) runs a check script on a stage's database, with an edit
# script applied first if one is given, and prints the items that failed or are open. The exit code is the script's.
define run_layout_check
( echo "$(notdir $1): $2$(if $3, with $3), log in $4"; \
  $5 $(if $3,CHECK_EDIT=$3) CHECK_DB=$2 CHECK_OUT=$(basename $4) SPCE_BUILD_DIR=$(BUILD) SPCE_FLOW_SDC=$(FLOW_SDC) \
  SPCE_LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $1 > $4 2>&1; \
  status=$$?; grep -E '^(open|FAIL) ' $4; grep -E '^check_' $4 || tail -5 $4; exit $$status )
endef
