# ===========================================================================
# floorplan_bad.mk : settings of the floorplan check's bad case
# ===========================================================================

MAX_ROUTING_LAYER  := M6
SCAN_CHAINS        := 12
SCAN_MAX           := 1100
SCAN_EXCLUDE       :=
TARGET_UTILIZATION := 0.20
