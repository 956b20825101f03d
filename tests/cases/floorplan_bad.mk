# ===========================================================================
# floorplan_bad.mk : settings of the floorplan check's bad case
# ===========================================================================

MAX_ROUTING_LAYER  := M6
SCAN_EXCLUDE       :=
