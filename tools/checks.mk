# ===========================================================================
# checks.mk : tool commands of the project's own checks
# ===========================================================================

CHECK_THREADS ?= 4
SIM_TOOL      ?= poppy
SIM_SEED      ?= 1

# A check's Tcl script that reads a database copy itself
run_check_script = $(TASKSET) $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# $(1) file list, $(2) testbench top; plusargs follow. The simulator runs in
# four states and exits non-zero on $fatal.
run_sim = $(TASKSET) $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2)

# Gate netlists and the RTL's kit cells run with the kit's models, timing off
run_cell_sim = $(call run_sim,$(1),$(2)) -nospecify

# ---------------------------------------------------------------- equivalence
# The reference is the RTL as synthesis reads it, written flat and not
# optimized. Boxed modules keep only their ports, and the ports that the
# layout adds are taken off.
REFERENCE_TOOL ?= gatesyn
EQUIV_TOOL     ?= eqcheck
EQUIV_WALL_S   ?= 3600

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))
equiv_map    = {$(subst @,$(equiv_space),$(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),$(subst =,:@,$(item)))))}

# $(1) top, $(2) output, $(3) output ports the layout adds, $(4) boxed
# modules, $(5) Liberty, $(6) RTL files
run_equiv_reference = $(TASKSET) $(REFERENCE_TOOL) ref --top $(1) $(foreach file,$(5),--lib $(file)) \
  $(foreach port,$(3),--remove-port $(port)) $(foreach module,$(4),--blackbox $(module)) \
  --findings $(2).findings -o $(2) $(6)

# $(1) stages folder, $(2) netlist. The project's synthesis script runs again
# with its inner stages written, which guide the checker and are not trusted
# by it. Synthesis is repeatable, so the netlist equals the flow's when the
# inputs have not changed.
run_equiv_hints = TOP=$(LEVEL) THREADS=$(CHECK_THREADS) RTL_FILES="$(abspath $(RTL_FILES))" \
  STAGES_DIR=$(1) NETLIST=$(2) SYNTH_REPORT=$(2).rpt TMPDIR=/tmp \
  $(TASKSET) $(SYNTH_TOOL) -e 'rename synthesize synthesize_flow' \
  'proc synthesize {args} { synthesize_flow {*}$$args -stages $$::env(STAGES_DIR) }' \
  'source $(SYNTH_SCRIPT)'

# $(1) folder, $(2) top, $(3) clocks, $(4) reset values (name=value),
# $(5) cycles the reset is held, $(6) inputs held (name=value), $(7) Liberty.
# Registers are compared after the reset, and one power-up of the netlist is
# one of the RTL. With several clocks the guard against new pulses on clocks
# and crossings is off, because the RTL's own clock multiplexers and test
# register would trip it, so glitches stay unchecked.
define write_equiv_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call equiv_list,$(7))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call equiv_list,$(3))]" \
	  $(if $(word 2,$(3)),"control_rule: off") \
	  "reset: $(call equiv_map,$(4))" \
	  "reset_cycles: $(5)" \
	  "hints: ['in/stages']" \
	  $(if $(6),"constants: $(call equiv_map,$(6))") \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'check.log'" > $(1)/job.yaml
endef

# $(1) folder holding job.yaml and in/. The checker refuses a path through a
# symbolic link and inputs in its working folder. Only exit 0 is a proof: 1
# is a difference, 2 no answer within the budget, 3 to 5 a refused input or
# a crash.
define run_equiv
	@cd $(1) && start=$$(date +%s) && \
	{ $(TASKSET) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h "Verdict:" check.log 2>/dev/null | tail -n 1; \
	  case $$status in \
	    0) verdict="EQUIV PASS: equivalent" ;; \
	    1) verdict="EQUIV FAIL: not equivalent" ;; \
	    2) verdict="EQUIV FAIL: undecided, no proof and no difference" ;; \
	    *) verdict="EQUIV FAIL: the checker refused an input or stopped (exit $$status)" ;; \
	  esac; \
	  echo "$$verdict, $$seconds s" | tee result.txt; test $$status -eq 0; }
endef
