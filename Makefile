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
        abstract picture doc-picture model clean FORCE ci \
        check-floorplan check-floorplan-selftest check-crossgroup check-crossgroup-selftest
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------- environment
# Every variable of the level's settings goes to the stages and into the keys.
LEVEL_VARS := $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\) *[:?+]*=.*/\1/p' $(LEVEL_DIR)/settings.mk | sort -u)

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
VIEW_FILES   := $(foreach m,$(LEVEL_MACROS),$(ROOT)/build/$(m)/$(m).lef $(ROOT)/build/$(m)/$(m).lib \
                  $(ROOT)/build/$(m)/$(m)_FF.lib)

define view_rule
$(ROOT)/build/$(1)/$(1).lef $(ROOT)/build/$(1)/$(1).lib $(ROOT)/build/$(1)/$(1)_TT.lib $(ROOT)/build/$(1)/$(1)_FF.lib &: FORCE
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
$(eval $(call stage_rule,pdn,5,$(B)/4_macros.odb))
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

# The abstract is taken from the placed database until the level is routed.
# Its script belongs to the level that places this one as a macro.
ABSTRACT_SCRIPT := $(firstword $(foreach d,$(wildcard $(FLOW_DIR)/*/settings.mk), \
                     $(if $(filter $(LEVEL),$(shell sed -n 's/^MACROS *:*= *//p' $(d))),$(dir $(d))abstract.tcl)))

$(B)/keys/abstract.key: $(B)/9_dpl.odb FORCE
	@test -f "$(ABSTRACT_SCRIPT)" || { echo "no abstract script places $(LEVEL)"; exit 1; }
	$(check_sdc)
	$(call write_key,$@,$(B)/9_dpl.odb $(ABSTRACT_SCRIPT) $(SDC_DEPS) $(COMMON_INPUTS))

# Each corner's view is written in a session of its own: with both corners
# loaded, the fast view would take the slow clock-to-output.
$(B)/$(TOP).lef $(B)/$(TOP).lib $(B)/$(TOP)_TT.lib $(B)/$(TOP)_FF.lib &: $(B)/keys/abstract.key
	CORNER=SS INPUT_DB=$(B)/9_dpl.odb OUTPUT_LEF=$(B)/$(TOP).lef OUTPUT_LIB=$(B)/$(TOP).lib \
	  $(run_script) $(ABSTRACT_SCRIPT) > $(B)/logs/abstract_ss.log 2>&1 \
	  || { tail -20 $(B)/logs/abstract_ss.log; exit 1; }
	CORNER=TT INPUT_DB=$(B)/9_dpl.odb OUTPUT_LIB=$(B)/$(TOP)_TT.lib \
	  $(run_script) $(ABSTRACT_SCRIPT) > $(B)/logs/abstract_tt.log 2>&1 \
	  || { tail -20 $(B)/logs/abstract_tt.log; exit 1; }
	CORNER=FF INPUT_DB=$(B)/9_dpl.odb OUTPUT_LIB=$(B)/$(TOP)_FF.lib \
	  $(run_script) $(ABSTRACT_SCRIPT) > $(B)/logs/abstract_ff.log 2>&1 \
	  || { tail -20 $(B)/logs/abstract_ff.log; exit 1; }

abstract: $(B)/$(TOP).lef $(B)/$(TOP).lib $(B)/$(TOP)_TT.lib $(B)/$(TOP)_FF.lib

place: $(B)/9_dpl.odb $(B)/placed.def $(B)/placed.png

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
model:
	$(MAKE) -C model

clean:
	rm -rf $(B)

FORCE:
