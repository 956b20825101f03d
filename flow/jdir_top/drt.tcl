# ===========================================================================
# drt.tcl : jdir_top detailed route and hold ECO
# ===========================================================================

source $::env(FLOW_DIR)/common/drt.tcl

# ---------------------------------------------------------------- hold ECO
# The scan inputs into the lockup latches meet hold at global route and can
# miss it by a few ps on the extracted wires. Those ends are repaired on the
# routed database, and only the nets of cells that were added, resized or
# moved are routed again.
proc worst_hold {} {
  set worst 0.0
  foreach scene {ss ff} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] min])}]
  }
  return $worst
}

set block [ord::get_db_block]
if {[worst_hold] < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin 2
  detailed_placement
  global_route -end_incremental

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "drt: hold ECO routes [dict size $touched] nets again"

  detailed_route \
    -output_drc $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 5400 \
    -verbose 1
  set ::route_figures(drc_violations) [drt::detailed_route_num_drvs]
  set ::route_figures(eco_nets) [dict size $touched]

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  source $::env(FLOW_DIR)/common/route_report.tcl
}
