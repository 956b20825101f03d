# ===========================================================================
# targets.mk : final-layout checks, equivalence and flat timing
# ===========================================================================
# Included at the end of the Makefile, after tools/checks.mk. Every check
# reads copies under build/checks, because a level may be rebuilt meanwhile.

.PHONY: check-final check-final-shares check-final-floorplan \
        check-equiv check-equiv-selftest equiv-run equiv-stages \
        check-flat-timing check-flat-timing-selftest flat-timing-run flat-reference-run

# $(1) folder, $(2) files, $(3) name of the check. A file that changes while
# it is copied belongs to a build under way, so the check stops.
define copy_together
	@for file in $(2); do test -s $$file || { echo "$(3) FAIL: $$file not found"; exit 1; }; done
	@mkdir -p $(1)
	@for file in $(2); do cp -p $$file $(1)/ || exit 1; done
	@for file in $(2); do cmp -s $$file $(1)/$$(basename $$file) \
	   || { echo "$(3) FAIL: $$file changed while it was copied, run again"; exit 1; }; done
endef

# ===========================================================================
# Final layout
# ===========================================================================

# FINAL_BUILD names another build folder of the level
FINAL_BUILD ?= build/$(LEVEL)
FINAL_COPY  := $(CHECKS_DIR)/$(LEVEL)/final

# The partition's views are copied with the top's layout
FINAL_VIEWS := $(filter $(ROOT)/build/%,$(MACRO_LEFS))
FINAL_LEFS  := $(filter-out $(FINAL_VIEWS),$(MACRO_LEFS)) $(foreach view,$(FINAL_VIEWS),$(FINAL_COPY)/$(notdir $(view)))

check-final: check-final-shares check-final-floorplan

check-final-shares:
	$(call copy_together,$(FINAL_COPY),$(FINAL_BUILD)/final.def $(FINAL_VIEWS),SHARES)
	python3 tests/check_shares.py $(LEVEL) --def $(FINAL_COPY)/final.def \
	  $(foreach file,$(KIT_LEFS) $(FINAL_LEFS),--lef $(file))

check-final-floorplan:
	$(call copy_together,$(FINAL_COPY),$(FINAL_BUILD)/final.def $(FINAL_VIEWS),FLOORPLAN)
	python3 tests/check_floorplan.py $(LEVEL) --def $(FINAL_COPY)/final.def \
	  $(foreach file,$(TECH_LEF) $(KIT_LEFS) $(FINAL_LEFS),--lef $(file))

# ===========================================================================
# Equivalence
# ===========================================================================
# The last netlist of the flow, final.v of the routed database or else the
# stitched placed netlist, against the RTL. Scan is compared in functional
# mode: the scan enable is held at 0 and scan_out, which the layout drives
# from the chain tails, is left out. At the top the partition is a box whose
# pins are compared, taken from its Liberty view as synthesis takes it. The
# top's scan enable comes from the test register, so the scan flops' enable
# pins are tied low in the netlist copy, and the scan flush checks them.
# EQUIV_BUILD names another build folder of the level.

EQUIV_ROOT   := $(realpath build)/checks/equiv
EQUIV_DIR    := $(EQUIV_ROOT)/$(LEVEL)
EQUIV_BUILD  ?= build/$(LEVEL)
EQUIV_ROUTED := $(wildcard $(EQUIV_BUILD)/final.v)

EQUIV_LIBS   := $(CELL_LIBS) $(MACRO_LIBS)

# The top's clocks all count, and its test register is reset with the core
ifeq ($(LEVEL),jdir_top)
EQUIV_CLOCKS := clk shift_clk tck
EQUIV_RESET  := rst_n=0 tap_reset=1
EQUIV_CYCLES := 5
EQUIV_HOLD   :=
EQUIV_TIE    := SDFH*/SE
else
EQUIV_CLOCKS := clk
EQUIV_RESET  := rst_n=0
EQUIV_CYCLES := 2
EQUIV_HOLD   := scan_en=0
EQUIV_TIE    :=
endif

# ---------------------------------------------------------------- hints
# The inner stages of synthesis guide the checker. They are written once for
# each content of the RTL, the synthesis script and the level's settings,
# and each check takes a linked copy, since the checker refuses a path
# through a symbolic link.
EQUIV_STAGES     := $(EQUIV_ROOT)/$(LEVEL)_stages
EQUIV_HINT_FILES := $(abspath $(RTL_FILES)) $(SYNTH_SCRIPT) $(LEVEL_DIR)/settings.mk $(SDC_DEPS) \
                    $(filter $(ROOT)/build/%,$(LIB_FILES))

equiv-stages:
	@mkdir -p $(EQUIV_ROOT)
	@{ sha256sum $(EQUIV_HINT_FILES); printf '%s\n' $(LIB_FILES) $(DONT_USE_CELLS); } > $(EQUIV_STAGES).key.new
	@if cmp -s $(EQUIV_STAGES).key.new $(EQUIV_STAGES).key && test -s $(EQUIV_STAGES)/stages/ladder.txt; then \
	   rm -f $(EQUIV_STAGES).key.new; echo "stages of $(LEVEL) are current"; \
	 else \
	   rm -rf $(EQUIV_STAGES) $(EQUIV_STAGES).key && mkdir -p $(EQUIV_STAGES) && echo "writing the stages of $(LEVEL)" && \
	   start=$$(date +%s) && \
	   { $(call run_equiv_hints,$(EQUIV_STAGES)/stages,$(EQUIV_STAGES)/netlist.v) > $(EQUIV_STAGES)/synth.log 2>&1 \
	     || { tail -20 $(EQUIV_STAGES)/synth.log; echo "EQUIV FAIL: synthesis wrote no stages"; exit 1; }; } && \
	   test -s $(EQUIV_STAGES)/stages/ladder.txt || { echo "EQUIV FAIL: no ladder.txt in $(EQUIV_STAGES)/stages"; exit 1; }; \
	   echo "stages written in $$(( $$(date +%s) - start )) s"; \
	   mv $(EQUIV_STAGES).key.new $(EQUIV_STAGES).key; \
	 fi
	@cmp -s $(EQUIV_STAGES)/netlist.v build/$(LEVEL)/1_synth.v \
	  && echo "the stages lead to the flow's synthesized netlist" \
	  || echo "note: the stages lead to a netlist other than build/$(LEVEL)/1_synth.v"

# ---------------------------------------------------------------- one check
# $(1) source netlist, $(2) folder
define equiv_check
	@test -s $(1) || { echo "EQUIV FAIL: netlist not found: $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in
	python3 tests/equiv/prepare_netlist.py $(1) $(2)/in/net.v --top $(LEVEL) --drop-output scan_out \
	  $(foreach pin,$(EQUIV_TIE),--tie-low '$(pin)')
	@$(call run_equiv_reference,$(LEVEL),$(2)/in/ref.v,scan_out,,$(EQUIV_LIBS),$(RTL_FILES)) \
	  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; echo "EQUIV FAIL: no reference"; exit 1; }
	@test -s $(EQUIV_STAGES)/stages/ladder.txt || { echo "EQUIV FAIL: no stages in $(EQUIV_STAGES)"; exit 1; }
	@cp -al $(EQUIV_STAGES)/stages $(2)/in/stages
	$(call write_equiv_job,$(2),$(LEVEL),$(EQUIV_CLOCKS),$(EQUIV_RESET),$(EQUIV_CYCLES),$(EQUIV_HOLD),$(EQUIV_LIBS))
	@echo "netlist $(1)"
	$(call run_equiv,$(2))
endef

check-equiv: equiv-stages $(if $(EQUIV_ROUTED),,$(CHECKS_DIR)/$(LEVEL)/stitched.v)
	$(if $(EQUIV_ROUTED),$(call copy_together,$(EQUIV_ROOT)/$(LEVEL)_netlist,$(EQUIV_BUILD)/final.v,EQUIV))
	$(call equiv_check,$(if $(EQUIV_ROUTED),$(EQUIV_ROOT)/$(LEVEL)_netlist/final.v,$(CHECKS_DIR)/$(LEVEL)/stitched.v),$(EQUIV_DIR))

# One check of a given netlist, for the self-test
equiv-run:
	$(call equiv_check,$(EQUIV_NETLIST),$(EQUIV_OUT))

check-equiv-selftest: equiv-stages $(if $(EQUIV_ROUTED),,$(CHECKS_DIR)/$(LEVEL)/stitched.v)
	$(if $(EQUIV_ROUTED),$(call copy_together,$(EQUIV_ROOT)/$(LEVEL)_netlist,$(EQUIV_BUILD)/final.v,EQUIV))
	EQUIV_LEVEL=$(LEVEL) EQUIV_ROOT=$(EQUIV_ROOT) \
	  EQUIV_SOURCE=$(if $(EQUIV_ROUTED),$(EQUIV_ROOT)/$(LEVEL)_netlist/final.v,$(CHECKS_DIR)/$(LEVEL)/stitched.v) \
	  bash tests/equiv/selftest.sh

# ===========================================================================
# Flat timing
# ===========================================================================
# The top and the four copies of the partition, linked from their netlists,
# each level with its own parasitics: extracted from a routed database,
# estimated from a placed one. Until the top is routed it is taken from its
# placed database, with ideal clocks. FLAT_TOP=placed forces that, and
# TOP_BUILD names another build folder of the routed top.

FLAT_DIR     := $(CHECKS_DIR)/flat_timing
FLAT_MODES   := func shift capture
FLAT_CORNERS := ss ff
TOP_BUILD    ?= build/jdir_top
FLAT_TOP     ?= $(if $(wildcard $(TOP_BUILD)/13_final.odb),$(if $(wildcard $(TOP_BUILD)/final.v),routed,placed),placed)
SRAM_LIBS    := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
FLAT_LIBS_ss := $(CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_ff := $(subst _SS_,_FF_,$(CELL_LIBS)) $(SRAM_LIBS)
FLAT_BANK_LIB_ss := $(FLAT_DIR)/jdir_bank/jdir_bank.lib
FLAT_BANK_LIB_ff := $(FLAT_DIR)/jdir_bank/jdir_bank_FF.lib

# Slack limits in ps. The placed top is held to its placement target, and
# its hold is not judged, because hold is repaired after the clock tree.
ifeq ($(FLAT_TOP),routed)
FLAT_TOP_NETLIST := $(FLAT_DIR)/jdir_top/final.v
FLAT_TOP_DB      := $(FLAT_DIR)/jdir_top/13_final.odb
FLAT_TOP_SPEF    := extracted
FLAT_CLOCKS      := propagated
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT  ?= 0
else
FLAT_TOP_NETLIST := $(CHECKS_DIR)/jdir_top/stitched.v
FLAT_TOP_DB      := $(CHECKS_DIR)/jdir_top/9_dpl.odb
FLAT_TOP_SPEF    := estimated
FLAT_CLOCKS      := ideal
FLAT_SETUP_LIMIT ?= -45
FLAT_HOLD_LIMIT  ?=
endif

# $(1) database, $(2) SPEF, $(3) extracted or estimated
define flat_parasitics
	INPUT_DB=$(1) OUTPUT_SPEF=$(2) PARASITICS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(FLAT_LIBS_ss)" \
	  $(run_check_script) $(ROOT)/tests/flat_timing/parasitics.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; echo "FLAT TIMING FAIL: no parasitics from $(1)"; exit 1; }
endef

# The port budgets of the routed top count from the reference pins that the
# top takes alone, with the partition's Liberty view, in the same mode and
# corner. $(1) mode, $(2) corner, $(3) folder, $(4) top netlist, $(5) top SPEF
define flat_reference
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" BANK_LIB=$(FLAT_BANK_LIB_$(2)) \
	  SDC_FILE=$(ROOT)/constraints/jdir_top/$(1).sdc TOP_NETLIST=$(4) TOP_SPEF=$(5) \
	  REFERENCE_FILE=$(3)/reference_$(1)_$(2).txt \
	  $(run_check_script) $(ROOT)/tests/flat_timing/top_reference.tcl > $(3)/reference_$(1)_$(2).log 2>&1; \
	  session=$$?; grep -h "^FLAT TIMING FAIL" $(3)/reference_$(1)_$(2).log | tee -a $(3)/summary.txt; \
	  test $$session -eq 0 && test -s $(3)/reference_$(1)_$(2).txt
endef

# $(1) mode, $(2) corner, $(3) folder, then the top's and the partition's
# netlist and SPEF, $(8) the reference pins (routed top only)
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) \
	  FLAT_REPORT=$(3)/$(1)_$(2).rpt SDC_FILE=$(ROOT)/constraints/jdir_top/$(1).sdc \
	  TOP_NETLIST=$(4) TOP_SPEF=$(5) BANK_NETLIST=$(6) BANK_SPEF=$(7) FLAT_REFERENCE=$(8) \
	  $(run_check_script) $(ROOT)/tests/flat_timing/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1; \
	  session=$$?; grep -h "^FLAT TIMING FAIL\|^flat " $(3)/$(1)_$(2).log | tee -a $(3)/summary.txt; \
	  test $$session -eq 0 && grep -q "^flat " $(3)/$(1)_$(2).log
endef

check-flat-timing: $(if $(filter placed,$(FLAT_TOP)),$(CHECKS_DIR)/jdir_top/stitched.v)
	$(call copy_together,$(FLAT_DIR)/jdir_bank,build/jdir_bank/13_final.odb build/jdir_bank/final.v \
	  build/views/jdir_bank/jdir_bank.lib build/views/jdir_bank/jdir_bank_FF.lib,FLAT TIMING)
	$(if $(filter routed,$(FLAT_TOP)),$(call copy_together,$(FLAT_DIR)/jdir_top,$(TOP_BUILD)/13_final.odb $(TOP_BUILD)/final.v,FLAT TIMING))
	@mkdir -p $(FLAT_DIR)/jdir_top
	$(call flat_parasitics,$(FLAT_DIR)/jdir_bank/13_final.odb,$(FLAT_DIR)/jdir_bank/jdir_bank.spef,extracted)
	$(call flat_parasitics,$(FLAT_TOP_DB),$(FLAT_DIR)/jdir_top/jdir_top.spef,$(FLAT_TOP_SPEF))
	@printf '%s\n' "top netlist $(FLAT_TOP_NETLIST)" "top database $(FLAT_TOP_DB)" \
	  "top parasitics $(FLAT_TOP_SPEF)" "clocks $(FLAT_CLOCKS)" > $(FLAT_DIR)/inputs.txt
	@{ cat $(FLAT_DIR)/inputs.txt; echo "setup limit $(FLAT_SETUP_LIMIT) ps"; \
	   echo "hold limit $(if $(FLAT_HOLD_LIMIT),$(FLAT_HOLD_LIMIT) ps,not judged)"; } > $(FLAT_DIR)/summary.txt
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/*.rpt $(FLAT_DIR)/reference_*.txt
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  { $(if $(filter routed,$(FLAT_TOP)),( $(call flat_reference,$(mode),$(corner),$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_DIR)/jdir_top/jdir_top.spef) ) &&) \
	    ( $(call flat_session,$(mode),$(corner),$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_DIR)/jdir_top/jdir_top.spef,$(FLAT_DIR)/jdir_bank/final.v,$(FLAT_DIR)/jdir_bank/jdir_bank.spef,$(if $(filter routed,$(FLAT_TOP)),$(FLAT_DIR)/reference_$(mode)_$(corner).txt)) ) \
	    || { echo "FLAT TIMING FAIL: $(mode) at $(corner), see $(FLAT_DIR)/$(mode)_$(corner).log"; status=1; }; };)) \
	  if test $$status -eq 0; then verdict="FLAT TIMING PASS"; else verdict="FLAT TIMING FAIL"; fi; \
	  echo "$$verdict: $(FLAT_DIR)/summary.txt" | tee -a $(FLAT_DIR)/summary.txt; test $$status -eq 0

# One session on given files, for the self-test
flat-timing-run:
	@mkdir -p $(FLAT_OUT)
	$(call flat_session,$(FLAT_RUN_MODE),$(FLAT_RUN_CORNER),$(FLAT_OUT),$(FLAT_RUN_TOP_NETLIST),$(FLAT_RUN_TOP_SPEF),$(FLAT_RUN_BANK_NETLIST),$(FLAT_RUN_BANK_SPEF),$(FLAT_RUN_REFERENCE))

# One reference session on given files, for the self-test
flat-reference-run:
	@mkdir -p $(FLAT_OUT)
	$(call flat_reference,$(FLAT_RUN_MODE),$(FLAT_RUN_CORNER),$(FLAT_OUT),$(FLAT_RUN_TOP_NETLIST),$(FLAT_RUN_TOP_SPEF))

check-flat-timing-selftest:
	FLAT_DIR=$(FLAT_DIR) bash tests/flat_timing/selftest.sh
