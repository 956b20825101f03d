# ===========================================================================
# platform.mk : ASAP7 library and macro view paths
# ===========================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------- views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# RVT first, so its cells win where names collide in a tool's search order
VT_LIST  ?= R L
SC_LEFS  := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

vt_libs   = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
CELL_LIBS := $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt)))

# ---------------------------------------------------------------- macros
# A macro that is a level of this design takes the views that its own build
# writes (build/views/NAME/NAME.lef, NAME.lib at SS, NAME_TT.lib and
# NAME_FF.lib). The others are the platform's, with a typical view only.
is_level   = $(wildcard $(FLOW_DIR)/$(1)/settings.mk)
views_of   = $(ROOT)/build/views/$(1)
MACRO_LEFS = $(foreach m,$(MACROS),$(if $(call is_level,$(m)),$(call views_of,$(m))/$(m).lef,$(PLATFORM_DIR)/lef/$(m).lef))
MACRO_LIBS = $(foreach m,$(MACROS),$(if $(call is_level,$(m)),$(call views_of,$(m))/$(m).lib,$(LIB_DIR)/$(m).lib))

# The Liberty files of one corner (SS, TT or FF)
corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) \
              $(foreach m,$(MACROS),$(if $(call is_level,$(m)),$(call views_of,$(m))/$(m)$(if $(filter SS,$(1)),,_$(1)).lib,$(LIB_DIR)/$(m).lib))

# Macro Liberty goes last, because the first file sets the time unit.
LIB_FILES  = $(CELL_LIBS) $(MACRO_LIBS)

# ---------------------------------------------------------------- cells
# Cells that neither synthesis nor repair may use. DFFHQx4 has no scan twin.
# The xp33 cells are too weak for the slow corner's wires, and the platform
# bars the x1p5 NAND and NOR cells to ease congestion.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *xp33_ASAP7_75t_* *x1p*_ASAP7_75t_*

TAP_CELL     := TAPCELL_ASAP7_75t_R
PORT_BUFFER  := BUFx4_ASAP7_75t_R
PLACE_SITE   := asap7sc7p5t

# ---------------------------------------------------------------- stage defaults
# A level's settings override these. They are set here because a level that
# builds another one as a macro exports its own values, which would reach
# that build through the environment and stay out of its stage keys.
ROUTE_RESERVE    = M2-$(MAX_ROUTING_LAYER) 0.25
HOLD_MARGIN     := 5
CROSSTALK_REPAIR := 1
