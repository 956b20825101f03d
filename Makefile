# ===========================================================================
# Makefile : Jacobsite-DIR build, synthesis and layout stages
# ===========================================================================

LEVEL     ?= jdir_bank
TOP       := $(LEVEL)
THREADS   ?= 8
CPU_LIST  ?=

ROOT      := $(abspath .)
FLOW_DIR  := $(ROOT)/flow
LEVEL_DIR := $(FLOW_DIR)/$(LEVEL)
BUILD_DIR := build/$(LEVEL)
B         := $(abspath $(BUILD_DIR))

include $(FLOW_DIR)/common/platform.mk
include $(LEVEL_DIR)/settings.mk

SDC_FILE  := constraints/$(LEVEL)/flow.sdc
SDC_PATH  := $(abspath $(SDC_FILE))
SDC_DEPS  := $(sort $(SDC_PATH) $(wildcard $(dir $(SDC_PATH))*.sdc))
NETLIST   := $(B)/1_synth.v

include tools/flow.mk

.PHONY: all place synth floorplan pins macros pdn scan gpl stitch dpl \
        abstract views picture doc-picture doc-picture-routed model clean FORCE ci signoff \
        check-floorplan check-floorplan-selftest check-crossgroup check-crossgroup-selftest
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------- environment
# Every variable of the level's settings goes to the stages and into the keys.
settings_vars = $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\) *[:?+]*=.*/\1/p' $(1) | sort -u)
LEVEL_VARS := $(call settings_vars,$(LEVEL_DIR)/settings.mk)

# A variable that only another level's settings set stays out of this
# level's stages, even where the caller's environment holds it. 'make
# signoff' and 'make ci' start from the partition's settings, and the
# partition's ROUTE_SETUP_MARGIN reached the top's global-route stage that
# way without entering its key, so that a top built by them differed from
# one built alone from the same files.
OTHER_VARS := $(filter-out $(LEVEL_VARS),$(call settings_vars,$(wildcard $(FLOW_DIR)/*/settings.mk)))
unexport $(OTHER_VARS)

export LEVEL TOP THREADS FLOW_DIR LEVEL_DIR PLATFORM_DIR TECH_LEF TAP_CELL PLACE_SITE PORT_BUFFER DONT_USE_CELLS
export BUILD_DIR := $(B)
export REPORTS_DIR := $(B)/reports
export SC_LEFS := $(SC_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export LIB_FILES := $(LIB_FILES)
export SDC_FILE := $(SDC_PATH)
export NETLIST
export $(LEVEL_VARS)

KEY_VARS := $(foreach v,LEVEL TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES SDC_PATH DONT_USE_CELLS PORT_BUFFER $(LEVEL_VARS),$(v)=$($(v)))

# ---------------------------------------------------------------- content keys
# A stage's key holds the sums of its inputs and is rewritten only when they
# change, so a new date on an unchanged file reruns nothing.
define write_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(ROOT)/|  |'; printf '%s\n' $(KEY_VARS); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	 else mv $(1).new $(1); echo "key changed: $(notdir $(1))"; fi
endef

script_of = $(firstword $(wildcard $(LEVEL_DIR)/$(1).tcl) $(FLOW_DIR)/common/$(1).tcl)

COMMON_INPUTS := $(FLOW_DIR)/common/stage.tcl $(FLOW_DIR)/common/platform.mk \
                 $(LEVEL_DIR)/settings.mk $(ROOT)/tools/flow.mk
REPORT_INPUTS := $(FLOW_DIR)/common/report.tcl

check_sdc = @test -f $(SDC_PATH) || { echo "SDC not found: $(SDC_FILE)"; exit 1; }

# ---------------------------------------------------------------- level views
# A macro that is itself a level gets its views from that level's own build,
# which reruns only if its inputs changed. Variables given on this command
# line stay out of that build, and its settings take no exported values.
MAKEOVERRIDES :=
LEVEL_MACROS := $(foreach m,$(MACROS),$(if $(call is_level,$(m)),$(m)))
VIEW_FILES   := $(foreach m,$(LEVEL_MACROS),$(call views_of,$(m))/$(m).lef $(call views_of,$(m))/$(m).lib \
                  $(call views_of,$(m))/$(m)_FF.lib)

define view_rule
$(call views_of,$(1))/$(1).lef $(call views_of,$(1))/$(1).lib $(call views_of,$(1))/$(1)_TT.lib $(call views_of,$(1))/$(1)_FF.lib &: FORCE
	$$(MAKE) --no-print-directory -C $(ROOT) abstract LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) CPU_LIST=$(CPU_LIST)
endef
$(foreach m,$(LEVEL_MACROS),$(eval $(call view_rule,$(m))))

# ---------------------------------------------------------------- synthesis
$(B)/keys/synth.key: $(RTL_FILES) $(VIEW_FILES) FORCE
	$(check_sdc)
	$(call write_key,$@,$(abspath $(RTL_FILES)) $(VIEW_FILES) $(SDC_DEPS) $(SYNTH_SCRIPT) $(LEVEL_DIR)/settings.mk $(ROOT)/tools/flow.mk)

$(NETLIST): $(B)/keys/synth.key
	@mkdir -p $(B)/logs $(B)/reports
	$(run_synth) > $(B)/logs/1_synth.log 2>&1 || { tail -30 $(B)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|Cells|area)' $(B)/reports/1_synth.rpt 2>/dev/null || true

synth: $(NETLIST)

# ---------------------------------------------------------------- layout stages
# stage_rule: name, number, input file, further inputs
define stage_rule
$(B)/keys/$(1).key: $(3) $(VIEW_FILES) FORCE
	$$(check_sdc)
	$$(call write_key,$$@,$(3) $(call script_of,$(1)) $(4) $(VIEW_FILES) $(SDC_DEPS) $(COMMON_INPUTS))

$(B)/$(2)_$(1).odb: $(B)/keys/$(1).key
	@mkdir -p $(B)/logs $(B)/reports
	@echo "stage $(2)_$(1)"
	STAGE=$(1) STAGE_NUMBER=$(2) INPUT_DB=$(3) OUTPUT_DB=$$@ \
	  STAGE_SCRIPT=$(call script_of,$(1)) \
	  $$(run_stage) > $(B)/logs/$(2)_$(1).log 2>&1 \
	  || { tail -40 $(B)/logs/$(2)_$(1).log; exit 1; }
	@grep -h -E '^(wns|tns|utilization|cells)' $(B)/reports/$(2)_$(1).rpt 2>/dev/null || true

$(1): $(B)/$(2)_$(1).odb
endef

$(eval $(call stage_rule,floorplan,2,$(NETLIST)))
$(eval $(call stage_rule,pins,3,$(B)/2_floorplan.odb))
$(eval $(call stage_rule,macros,4,$(B)/3_pins.odb))
# The top's power grid stage also writes its bump plan
$(eval $(call stage_rule,pdn,5,$(B)/4_macros.odb,$(wildcard $(LEVEL_DIR)/bumps.tcl)))
$(eval $(call stage_rule,scan,6,$(B)/5_pdn.odb))
$(eval $(call stage_rule,gpl,7,$(B)/6_scan.odb,$(REPORT_INPUTS)))
$(eval $(call stage_rule,stitch,8,$(B)/7_gpl.odb,$(REPORT_INPUTS)))
$(eval $(call stage_rule,dpl,9,$(B)/8_stitch.odb,$(REPORT_INPUTS) $(FLOW_DIR)/common/check_supply.tcl))

# ---------------------------------------------------------------- placed views
$(B)/placed.def: $(B)/9_dpl.odb
	STAGE=def INPUT_DB=$< OUTPUT_DEF=$@ STAGE_SCRIPT=$(FLOW_DIR)/common/write_def.tcl \
	  $(run_stage) > $(B)/logs/9_def.log 2>&1 || { tail -20 $(B)/logs/9_def.log; exit 1; }

$(B)/placed.png: $(B)/placed.def $(FLOW_DIR)/common/picture.tcl
	INPUT_DEF=$< OUTPUT_IMAGE=$@ $(run_picture) > $(B)/logs/picture.log 2>&1 \
	  || { tail -20 $(B)/logs/picture.log; exit 1; }

picture: $(B)/placed.png

# The README's small picture, generated from the placed DEF and committed
doc-picture: $(B)/placed.def $(FLOW_DIR)/common/picture.tcl
	@mkdir -p doc/images
	INPUT_DEF=$< OUTPUT_IMAGE=$(ROOT)/doc/images/$(LEVEL)_placed.png RESOLUTION=0.25 $(run_picture) \
	  > $(B)/logs/doc_picture.log 2>&1 || { tail -20 $(B)/logs/doc_picture.log; exit 1; }

doc-picture-routed: $(B)/final.def $(FLOW_DIR)/common/picture.tcl
	@mkdir -p doc/images
	INPUT_DEF=$< OUTPUT_IMAGE=$(ROOT)/doc/images/$(LEVEL)_routed.png RESOLUTION=0.54 $(run_picture) \
	  > $(B)/logs/doc_picture_routed.log 2>&1 || { tail -20 $(B)/logs/doc_picture_routed.log; exit 1; }

# The views are taken from the routed database, so they carry the level's
# own clock tree. They are written into build/views/LEVEL, where the level
# above reads them; 'make views' adds what chip integration needs.
V          := $(call views_of,$(LEVEL))
VIEWS_DB   := $(B)/13_final.odb
VIEWS_TCL  := $(FLOW_DIR)/common/views.tcl
VIEWS_KEYS := $(VIEWS_DB) $(VIEWS_TCL) $(VIEW_FILES) $(SDC_DEPS) $(COMMON_INPUTS)

$(B)/keys/abstract.key: $(VIEWS_DB) FORCE
	$(check_sdc)
	$(call write_key,$@,$(VIEWS_KEYS))

# Each corner's view is written in a session of its own: with several
# corners loaded, the fast view would take the slow clock-to-output. The
# session writes the corner's SPEF beside it.
views_corner = @mkdir -p $(V) && echo "views of $(LEVEL) at $(1)" && \
	  CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" INPUT_DB=$(VIEWS_DB) \
	  OUTPUT_LIB=$(V)/$(TOP)$(if $(filter SS,$(1)),,_$(1)).lib OUTPUT_SPEF=$(V)/$(TOP)_$(1).spef $(2) \
	  $(run_script) $(VIEWS_TCL) > $(B)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(B)/logs/views_$(1).log; exit 1; }

$(V)/$(TOP).lef $(V)/$(TOP).lib $(V)/$(TOP)_SS.spef &: $(B)/keys/abstract.key
	$(call views_corner,SS,OUTPUT_LEF=$(V)/$(TOP).lef)

$(V)/$(TOP)_TT.lib $(V)/$(TOP)_TT.spef &: $(B)/keys/abstract.key
	$(call views_corner,TT)

$(V)/$(TOP)_FF.lib $(V)/$(TOP)_FF.spef &: $(B)/keys/abstract.key
	$(call views_corner,FF)

# The level above takes the GDS under the level's own name, beside its views.
$(V)/$(TOP).gds: $(B)/final.gds
	@mkdir -p $(V)
	cp $< $@.tmp && mv $@.tmp $@

abstract: $(V)/$(TOP).lef $(V)/$(TOP).lib $(V)/$(TOP)_TT.lib $(V)/$(TOP)_FF.lib $(V)/$(TOP).gds

# Each mode's constraints, resolved and written out whole
VIEW_MODES := func shift capture

$(V)/$(TOP)_%.sdc: $(B)/keys/abstract.key $(FLOW_DIR)/common/write_mode_sdc.tcl
	@mkdir -p $(V)
	@echo "constraints of $(LEVEL) in $*"
	MODE_SDC=$(ROOT)/constraints/$(LEVEL)/$*.sdc CORNER_LIBS="$(call corner_libs,SS)" INPUT_DB=$(VIEWS_DB) \
	  OUTPUT_SDC=$@ $(run_script) $(FLOW_DIR)/common/write_mode_sdc.tcl > $(B)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(B)/logs/views_$*.log; exit 1; }

$(V)/$(TOP).v: $(B)/final.v
	@mkdir -p $(V)
	cp $< $@.tmp && mv $@.tmp $@

VIEWS_ALL := $(V)/$(TOP).gds $(V)/$(TOP).lef $(V)/$(TOP).lib $(V)/$(TOP)_TT.lib $(V)/$(TOP)_FF.lib \
             $(V)/$(TOP).v $(foreach c,SS TT FF,$(V)/$(TOP)_$(c).spef) \
             $(foreach m,$(VIEW_MODES),$(V)/$(TOP)_$(m).sdc)

# The manifest names each file with its stage, corner or mode and commit.
views: $(VIEWS_ALL) FORCE
	python3 tests/views_manifest.py $(LEVEL) --folder $(V) --root $(ROOT) --sdc $(SDC_PATH)

place: $(B)/9_dpl.odb $(B)/placed.def $(B)/placed.png

# ---------------------------------------------------------------- routing stages
# The stages after dpl time hold at the fast corner too. A level's own views
# give its fast Liberty, and the SRAMs have a typical view only.
FF_LIB_FILES := $(subst _SS_,_FF_,$(CELL_LIBS)) \
                $(foreach m,$(MACROS),$(if $(call is_level,$(m)),$(call views_of,$(m))/$(m)_FF.lib,$(LIB_DIR)/$(m).lib))
export FF_LIB_FILES

ROUTE_INPUTS := $(FLOW_DIR)/common/corners.tcl $(FLOW_DIR)/common/route_report.tcl $(FF_LIB_FILES)

.PHONY: cts grt drt final route

$(eval $(call stage_rule,cts,10,$(B)/9_dpl.odb,$(ROUTE_INPUTS)))
$(eval $(call stage_rule,grt,11,$(B)/10_cts.odb,$(ROUTE_INPUTS)))
$(eval $(call stage_rule,drt,12,$(B)/11_grt.odb,$(ROUTE_INPUTS)))
$(eval $(call stage_rule,final,13,$(B)/12_drt.odb,$(ROUTE_INPUTS)))

route: $(B)/12_drt.odb

# ---------------------------------------------------------------- final views
$(B)/final.odb: $(B)/13_final.odb
	cp $< $@

$(B)/final.def $(B)/final.v &: $(B)/13_final.odb $(FLOW_DIR)/common/write_final.tcl
	STAGE=views INPUT_DB=$< OUTPUT_DEF=$(B)/final.def OUTPUT_NETLIST=$(B)/final.v \
	  STAGE_SCRIPT=$(FLOW_DIR)/common/write_final.tcl \
	  $(run_stage) > $(B)/logs/13_views.log 2>&1 || { tail -20 $(B)/logs/13_views.log; exit 1; }

# The SRAMs and register files have no layout in the platform, so their cells
# stay empty in the GDS.
$(B)/final.gds: $(B)/final.def $(FLOW_DIR)/common/merge_gds.py
	INPUT_DEF=$< OUTPUT_GDS=$@ LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  EMPTY_CELLS="fakeram_* fakeregfile_*" \
	  CELL_GDS="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  $(run_gds) > $(B)/logs/13_gds.log 2>&1 || { tail -20 $(B)/logs/13_gds.log; exit 1; }

final: $(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.gds

# ---------------------------------------------------------------- own checks
check-floorplan: $(B)/placed.def
	python3 tests/check_floorplan.py $(LEVEL) --def $(B)/placed.def

check-floorplan-selftest:
	bash tests/check_floorplan.selftest.sh

check-crossgroup: $(B)/placed.def
	CHECK_LEVEL=$(LEVEL) CHECK_INPUT=$(B)/placed.def openroad -no_init -no_splash -exit tests/check_crossgroup.tcl

check-crossgroup-selftest:
	bash tests/check_crossgroup.selftest.sh

# ---------------------------------------------------------------- landing checks
ci:
	bash tests/ci.sh

# ---------------------------------------------------------------- other targets
# Every level to GDS, the whole sign-off and the own checks, outside CI
signoff:
	bash tests/signoff.sh

model:
	$(MAKE) -C model

clean:
	rm -rf $(B)

FORCE:

# ===========================================================================
# Own checks: scan flush, reset simulation and cell shares
# ===========================================================================
# These checks read copies in build/checks, because the levels' own build
# folders may be rebuilt while a check runs.

include tools/checks.mk

CHECKS_DIR := $(ROOT)/build/checks
KIT_LEFS   := $(SC_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: check-scan-flush check-scan-flush-selftest scan-flush-run \
        check-reset-sim check-reset-sim-placed check-reset-sim-selftest reset-sim-run \
        check-shares check-shares-selftest

# ---------------------------------------------------------------- level copies
# A level's database and chain record are copied together, and the netlist is
# written again only when the database has changed.
$(CHECKS_DIR)/%/stitched.v: FORCE
	@test -f build/$*/9_dpl.odb -a -f build/$*/scan_chains.txt \
	  || { echo "SCAN FLUSH FAIL: build/$* has no 9_dpl.odb or scan_chains.txt"; exit 1; }
	@mkdir -p $(@D)
	@if cmp -s build/$*/9_dpl.odb $(@D)/9_dpl.odb && cmp -s build/$*/scan_chains.txt $(@D)/scan_chains.txt \
	    && test -f $@; then echo "stitched netlist of $* is current"; \
	 else \
	   cp -p build/$*/9_dpl.odb build/$*/scan_chains.txt $(@D)/ && echo "writing the stitched netlist of $*" && \
	   { INPUT_DB=$(@D)/9_dpl.odb OUTPUT_NETLIST=$@ $(run_check_script) $(ROOT)/tests/scan_flush/write_netlist.tcl \
	       > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }; }; \
	 fi

# ---------------------------------------------------------------- scan flush
FLUSH_LEVELS := $(LEVEL) $(if $(filter jdir_top,$(LEVEL)),jdir_bank)

# $(1) level, $(2) netlist, $(3) chain record, $(4) output folder, and at the
# top $(5) the partition's netlist and $(6) its chain record
define scan_flush
	python3 tests/scan_flush/prepare.py $(1) --netlist $(2) --chains $(3) \
	  $(if $(5),--bank-netlist $(5) --bank-chains $(6)) \
	  --flow-home $(FLOW_HOME) --root $(ROOT) --out $(4)
	cd $(4) && { $(call run_cell_sim,files.f,scan_flush_tb) +chains=$(4)/chains.txt > sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN FLUSH|FATAL)' sim.log; \
	  test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' sim.log; }
endef

check-scan-flush: $(foreach l,$(FLUSH_LEVELS),$(CHECKS_DIR)/$(l)/stitched.v)
	$(call scan_flush,$(LEVEL),$(CHECKS_DIR)/$(LEVEL)/stitched.v,$(CHECKS_DIR)/$(LEVEL)/scan_chains.txt,$(CHECKS_DIR)/scan_flush/$(LEVEL),$(if $(filter jdir_top,$(LEVEL)),$(CHECKS_DIR)/jdir_bank/stitched.v),$(CHECKS_DIR)/jdir_bank/scan_chains.txt)

# One flush on given files, for the self-test
scan-flush-run:
	$(call scan_flush,$(FLUSH_LEVEL),$(FLUSH_NETLIST),$(FLUSH_CHAINS),$(FLUSH_OUT),$(FLUSH_BANK_NETLIST),$(FLUSH_BANK_CHAINS))

check-scan-flush-selftest: $(CHECKS_DIR)/jdir_bank/stitched.v $(CHECKS_DIR)/jdir_top/stitched.v
	CHECKS_DIR=$(CHECKS_DIR) bash tests/scan_flush/selftest.sh

# ---------------------------------------------------------------- reset simulation
RESET_DIR := $(CHECKS_DIR)/reset_sim

# $(1) output folder, $(2) folder holding rtl/, $(3) netlists (none for the RTL)
define reset_sim
	python3 tests/reset_sim/prepare.py --rtl-root $(2) $(foreach n,$(3),--netlist $(n)) \
	  --flow-home $(FLOW_HOME) --root $(ROOT) --out $(1)
	cd $(1) && { $(call run_cell_sim,files.f,reset_sim_tb) > sim.log 2>&1; \
	  status=$$?; grep -E '( at cycle |known|returned|RESET SIM|FATAL)' sim.log; \
	  test $$status -eq 0 && grep -q '^RESET SIM PASS' sim.log; }
endef

# The RTL, then the synthesized netlists of the top and the partition
check-reset-sim:
	@test -f build/jdir_top/1_synth.v -a -f build/jdir_bank/1_synth.v \
	  || { echo "RESET SIM FAIL: a synthesized netlist is missing"; exit 1; }
	@mkdir -p $(RESET_DIR)/netlist
	cp -p build/jdir_top/1_synth.v $(RESET_DIR)/netlist/jdir_top.v
	cp -p build/jdir_bank/1_synth.v $(RESET_DIR)/netlist/jdir_bank.v
	@echo "=== RTL"
	$(call reset_sim,$(RESET_DIR)/rtl,$(ROOT))
	@echo "=== synthesized netlists"
	$(call reset_sim,$(RESET_DIR)/netlist,$(ROOT),$(RESET_DIR)/netlist/jdir_top.v $(RESET_DIR)/netlist/jdir_bank.v)

# The stitched netlists of the layout, where every scan_out is a chain tail
check-reset-sim-placed: $(CHECKS_DIR)/jdir_top/stitched.v $(CHECKS_DIR)/jdir_bank/stitched.v
	$(call reset_sim,$(RESET_DIR)/placed,$(ROOT),$^)

# One run on a patched copy of the RTL or of the netlists, for the self-test
reset-sim-run:
	$(call reset_sim,$(RESET_OUT),$(RESET_RTL_ROOT),$(RESET_NETLISTS))

check-reset-sim-selftest: check-reset-sim
	CHECKS_DIR=$(CHECKS_DIR) bash tests/reset_sim/selftest.sh

# ---------------------------------------------------------------- cell shares
check-shares:
	@test -f build/$(LEVEL)/placed.def || { echo "SHARES FAIL: build/$(LEVEL)/placed.def not found"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$(LEVEL)
	cp -p build/$(LEVEL)/placed.def $(CHECKS_DIR)/$(LEVEL)/shares.def
	python3 tests/check_shares.py $(LEVEL) --def $(CHECKS_DIR)/$(LEVEL)/shares.def \
	  $(foreach f,$(KIT_LEFS) $(MACRO_LEFS),--lef $(f))

check-shares-selftest:
	KIT_LEFS="$(KIT_LEFS)" bash tests/check_shares.selftest.sh

include tests/targets.mk
include tests/clocks.mk
include tests/workload.mk
