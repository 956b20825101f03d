# ===========================================================================
# floorplan_top_bad.mk : settings of the top's channel case
# ===========================================================================

MAX_ROUTING_LAYER  := M7
SCAN_EXCLUDE       :=
TARGET_UTILIZATION := 0.85
