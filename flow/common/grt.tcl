# ===========================================================================
# grt.tcl : global route, antennas, setup and hold repair
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl
read_constraints_after_tree

# ---------------------------------------------------------------- route
# A level may give its own reserve as pairs of layers and shares
# (ROUTE_RESERVE); the default keeps 25% of every routing layer.
set reserve [list M2-$::env(MAX_ROUTING_LAYER) 0.25]
if {[info exists ::env(ROUTE_RESERVE)]} {
  set reserve $::env(ROUTE_RESERVE)
}
foreach {layers share} $reserve {
  set_global_routing_layer_adjustment $layers $share
}

set critical_nets 10
if {[info exists ::env(ROUTE_CRITICAL_NETS)] && $::env(ROUTE_CRITICAL_NETS) ne ""} {
  set critical_nets $::env(ROUTE_CRITICAL_NETS)
}
global_route -allow_congestion -verbose -congestion_iterations 100 -critical_nets_percentage $critical_nets \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_congestion.rpt

# ---------------------------------------------------------------- antennas
# The kit has no antenna rules, so this finds nothing on ASAP7.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing

# Hold repair aims 5 ps over the uncertainty, or a level's HOLD_MARGIN
set hold_margin 5
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}

set setup_margin 5
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/common/port_buffers.tcl
if {[restore_port_buffers] > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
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
