# ===========================================================================
# workload.mk : workload lookup rate at one sub-bank a partition
# ===========================================================================
# Included after tests/clocks.mk. Sign-off runs the testbench at the
# package's own SUBBANKS, so the other accepted value is checked here, on a
# copy of the package in build/checks. WORKLOAD_PACKAGE names another
# package to copy.

.PHONY: check-workload-subbanks1 workload-subbanks1-run

WORKLOAD_DIR     := $(CHECKS_DIR)/workload_subbanks1
WORKLOAD_PACKAGE ?= rtl/common/jdir_pkg.sv
WORKLOAD_SEEDS   ?= 1 2 3 4
WORKLOAD_TARGET  := 950
WORKLOAD_BANKS   := 4
WORKLOAD_PERIOD  := 0.909

# Files in the order of the sign-off's testbench build, kit cells after the
# package, because the clock cells of the RTL are the kit's
WORKLOAD_KIT   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
WORKLOAD_RTL   := $(sort $(wildcard rtl/common/jdir_[!p]*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
                  $(sort $(wildcard rtl/top/*.sv))
WORKLOAD_BENCH := $(sort $(wildcard tb/macros/*.sv)) tb/jdir_tb_pkg.sv tb/jdir_chiplet.sv \
                  tb/jdir_ref_model.sv tb/jdir_tb.sv

# ---------------------------------------------------------------- package copy
# The one line 'localparam int SUBBANKS = 2;' becomes 1. Any other count of
# changed lines means the package no longer reads as expected.
check-workload-subbanks1:
	@test -n "$(WORKLOAD_KIT)" || { echo "WORKLOAD FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@test -s $(WORKLOAD_PACKAGE) || { echo "WORKLOAD FAIL: $(WORKLOAD_PACKAGE) not found"; exit 1; }
	@rm -rf $(WORKLOAD_DIR) && mkdir -p $(WORKLOAD_DIR)
	sed 's/^\( *localparam  *int  *SUBBANKS *= *\)2 *;/\11;/' $(WORKLOAD_PACKAGE) > $(WORKLOAD_DIR)/jdir_pkg.sv
	@changed=$$(diff $(WORKLOAD_PACKAGE) $(WORKLOAD_DIR)/jdir_pkg.sv | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "WORKLOAD FAIL: SUBBANKS = 2 set on $$changed lines of $(WORKLOAD_PACKAGE), expected 1"; exit 1; }
	@printf '%s\n' $(WORKLOAD_DIR)/jdir_pkg.sv $(WORKLOAD_KIT) $(abspath $(WORKLOAD_RTL) $(WORKLOAD_BENCH)) \
	  > $(WORKLOAD_DIR)/files.f
	@status=0; for seed in $(WORKLOAD_SEEDS); do \
	   $(MAKE) --no-print-directory workload-subbanks1-run SIM_SEED=$$seed || status=1; \
	 done; \
	 if test $$status -eq 0; then echo "WORKLOAD PASS"; else echo "WORKLOAD FAIL"; fi; test $$status -eq 0

# ---------------------------------------------------------------- one seed
# The figures are those that sign-off reads from the workload run, and the
# rate a sub-bank is lookups_per_kcycle / subbanks as in its goal.
workload-subbanks1-run:
	@cd $(WORKLOAD_DIR) && { $(call run_sim,files.f,jdir_tb) +test=workload +seed=$(SIM_SEED) \
	   +period_ns=$(WORKLOAD_PERIOD) > seed$(SIM_SEED).log 2>&1; status=$$?; \
	 awk -v seed=$(SIM_SEED) -v status=$$status -v target=$(WORKLOAD_TARGET) -v banks=$(WORKLOAD_BANKS) ' \
	   /^FIGURE lookups_per_kcycle [0-9]+$$/ { lookups = $$3 } \
	   /^FIGURE subbanks [0-9]+$$/           { subbanks = $$3 } \
	   /^ERROR/                              { if (errors++ < 5) print } \
	   /^BENCH PASS$$/                       { bench = "pass" } \
	   /^BENCH FAIL$$/                       { failed = 1 } \
	   END { \
	     if (status != 0 || failed || bench != "pass") { \
	       printf "seed %d: WORKLOAD FAIL: the run did not end in BENCH PASS (exit %d)\n", seed, status; exit 1 } \
	     if (lookups == "" || subbanks == "") { \
	       printf "seed %d: WORKLOAD FAIL: the run printed no lookups_per_kcycle or subbanks figure\n", seed; exit 1 } \
	     if (subbanks != banks) { \
	       printf "seed %d: WORKLOAD FAIL: %d sub-banks, expected %d\n", seed, subbanks, banks; exit 1 } \
	     rate = lookups / subbanks; \
	     printf "seed %d: lookups_per_kcycle %d, subbanks %d, %.1f a sub-bank (target %d)\n", \
	       seed, lookups, subbanks, rate, target; \
	     if (rate < target) { printf "seed %d: WORKLOAD FAIL: below the target\n", seed; exit 1 } \
	   }' seed$(SIM_SEED).log; }
