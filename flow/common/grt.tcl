# ===========================================================================
# grt.tcl : global route, antennas, setup and hold repair
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl
read_constraints_after_tree

# ---------------------------------------------------------------- route
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_congestion.rpt

# ---------------------------------------------------------------- antennas
# The kit has no antenna rules, so this finds nothing on ASAP7.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

check_placement -verbose
global_connect

# Overflow left, from the congestion report's gcells
set overflow 0
set gcells 0
set report [open $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_congestion.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
    incr overflow $tracks
    incr gcells
  }
}
close $report
set ::route_figures(overflow_tracks) $overflow
set ::route_figures(overflow_gcells) $gcells

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/route_report.tcl
