# ===========================================================================
# flow.mk : tool commands of the synthesis and layout stages
# ===========================================================================

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
PICTURE_TOOL ?= openroad

SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl

TASKSET := $(if $(CPU_LIST),taskset -c $(CPU_LIST))

# ---------------------------------------------------------------- synthesis
# The script reads RTL_FILES, LIB_FILES, SDC_FILE, TOP, THREADS and writes
# NETLIST with a report beside it.
run_synth = RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_REPORT=$(B)/reports/1_synth.rpt \
            TMPDIR=/tmp $(TASKSET) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- layout
run_stage = $(TASKSET) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
            $(FLOW_DIR)/common/stage.tcl

# Settings of laypnr's own, run by every stage after the design is loaded.
# Its repair buffers nets over hardened blocks against crosstalk, which no
# limit of the project asks for; a level turns that off with
# CROSSTALK_REPAIR = 0.
LAYOUT_SETTINGS := $(if $(filter 0,$(CROSSTALK_REPAIR)),set_signoff_parts -noise_cures 0)
export LAYOUT_SETTINGS

# A script that loads the design itself, such as a level's abstract
run_script = $(TASKSET) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# ---------------------------------------------------------------- picture
# The layout tool draws no picture, so the open OpenROAD reads the DEF.
run_picture = QT_QPA_PLATFORM=offscreen $(TASKSET) $(PICTURE_TOOL) -threads $(THREADS) \
              -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl

# ---------------------------------------------------------------- GDS
# KLayout reads the final DEF with the LEFs and puts in each cell's layout,
# and each macro that is a level of the design takes that level's GDS.
GDS_TOOL ?= klayout
run_gds = MACRO_GDS="$(foreach m,$(LEVEL_MACROS),$(call views_of,$(m))/$(m).gds)" \
          $(TASKSET) $(GDS_TOOL) -zz -r $(FLOW_DIR)/common/merge_gds.py
