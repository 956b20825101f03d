# ===========================================================================
# clocks.mk : clock skew, shift stagger and head-latch margin checks
# ===========================================================================
# Included after tests/targets.mk, whose copy_together it uses. The routed
# database of the level is read at SS and at FF, one corner a session. At
# the top the partition's views are copied with it, because its registers
# are measured through their clock tree delay. CLOCKS_DB names another
# database, such as 12_drt.odb of a route that the final stage refused.

.PHONY: check-clocks check-clocks-selftest

CLOCKS_DIR   := $(CHECKS_DIR)/clocks/$(LEVEL)
CLOCKS_DB    := $(firstword $(wildcard build/$(LEVEL)/13_final.odb build/$(LEVEL)/final.odb) build/$(LEVEL)/13_final.odb)
CLOCKS_VIEWS := $(sort $(filter $(ROOT)/build/%,$(MACRO_LEFS) $(LIB_FILES) $(FF_LIB_FILES)))
clocks_copy   = $(foreach file,$(1),$(if $(filter $(CLOCKS_VIEWS),$(file)),$(CLOCKS_DIR)/$(notdir $(file)),$(file)))

# $(1) corner, $(2) Liberty of the corner
define clocks_session
	CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$(1) CHECK_INPUT=$(CLOCKS_DIR)/$(notdir $(CLOCKS_DB)) \
	  LIB_FILES="$(call clocks_copy,$(2))" MACRO_LEFS="$(call clocks_copy,$(MACRO_LEFS))" \
	  TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(run_check_script) $(ROOT)/tests/check_clocks.tcl > $(CLOCKS_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -h "^CLOCKS\|^limit" $(CLOCKS_DIR)/$(1).log; test $$status -eq 0
endef

check-clocks:
	$(call copy_together,$(CLOCKS_DIR),$(CLOCKS_DB) $(CLOCKS_VIEWS),CLOCKS)
	@status=0; \
	  { $(call clocks_session,SS,$(LIB_FILES)); } || status=1; \
	  { $(call clocks_session,FF,$(FF_LIB_FILES)); } || status=1; \
	  test $$status -eq 0

# The partition's cases need only its database. The top's need a routed top
# and show the stagger and head-latch lines failing.
check-clocks-selftest:
	$(call copy_together,$(CLOCKS_DIR),$(CLOCKS_DB) $(CLOCKS_VIEWS),CLOCKS)
	CLOCKS_RUN="$(run_check_script)" CLOCKS_LEVEL=$(LEVEL) CLOCKS_INPUT=$(CLOCKS_DIR)/$(notdir $(CLOCKS_DB)) \
	  CLOCKS_WORK=$(CLOCKS_DIR) LIB_FILES="$(call clocks_copy,$(LIB_FILES))" \
	  FF_LIB_FILES="$(call clocks_copy,$(FF_LIB_FILES))" MACRO_LEFS="$(call clocks_copy,$(MACRO_LEFS))" \
	  TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  bash tests/check_clocks.selftest.sh
