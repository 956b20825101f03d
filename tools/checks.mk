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
