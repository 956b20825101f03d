# ===========================================================================
# settings.mk : jdir_bank level settings
# ===========================================================================

# ---------------------------------------------------------------- design
RTL_FILES := rtl/common/jdir_pkg.sv \
             $(wildcard rtl/common/jdir_sram_*.sv) \
             $(sort $(wildcard rtl/bank/*.sv))
MACROS    := fakeram_256x128 fakeram_256x64

# ---------------------------------------------------------------- outline
# The core is sized for the final utilization from the synthesized cell area.
# AREA_GROWTH is the growth from synthesis to the routed layout, and
# ASPECT_RATIO the core's width over its height. DIE_WIDTH and DIE_HEIGHT,
# once set, freeze the outline in place of the derived one.
TARGET_UTILIZATION := 0.63
AREA_GROWTH        := 1.24
ASPECT_RATIO       := 2.42
DIE_WIDTH          :=
DIE_HEIGHT         :=
MAX_ROUTING_LAYER  := M6

# ---------------------------------------------------------------- scan
# A chain must not end on a synchronizer's first stage (the meta flop of
# jdir_sync).
SCAN_CHAINS        := 12
SCAN_MAX           := 1100
SCAN_EXCLUDE       :=
SCAN_NO_TAIL       := *.meta*

# ---------------------------------------------------------------- placement
PLACE_DENSITY      := 0.66

# ---------------------------------------------------------------- repair
# Setup repair at global route aims this many ps over the limit. The output
# ports' paths lost up to 14 ps from global route to the extracted wires
# (layout R11: +10.2 ps at global route, -3.7 ps routed).
ROUTE_SETUP_MARGIN := 20
