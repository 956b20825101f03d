# ===========================================================================
# report.tcl : timing and utilization after a placement stage
# ===========================================================================

set report_file $env(REPORTS_DIR)/$env(STAGE_NUMBER)_$env(STAGE).rpt
set block [ord::get_db_block]

estimate_parasitics -placement

# ---------------------------------------------------------------- area
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cell_count 0
set flop_count 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match SDFH* $name]} { incr scan_count }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flop_count }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- write
set out [open $report_file w]
puts $out [format "%-24s %12.1f ps" worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "%-24s %12.1f ps" wns [expr {1e12 * min(0.0, [sta::worst_slack_cmd max])}]]
puts $out [format "%-24s %12.1f ps" tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "%-24s %12.1f ps" worst_hold [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $out [format "%-24s %12.1f %%" utilization $utilization]
puts $out [format "%-24s %12d" cells $cell_count]
puts $out [format "%-24s %12d" flops $flop_count]
puts $out [format "%-24s %12d" scan_flops $scan_count]
puts $out [format "%-24s %12.1f um2" cell_area $cell_area]
puts $out [format "%-24s %12.1f um2" tap_area $tap_area]
puts $out [format "%-24s %12.1f um2" macro_area $macro_area]
puts $out [format "%-24s %12.1f um2" core_area $core_area]
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
