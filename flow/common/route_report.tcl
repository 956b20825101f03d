# ===========================================================================
# route_report.tcl : timing, skew and area after a routing stage
# ===========================================================================

# The stage has set the parasitics that this report reads: estimates after
# the tree, global routes after grt, extraction after drt.
set report_file $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_$::env(STAGE).rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# ---------------------------------------------------------------- area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set fill_area 0.0
set hold_area 0.0
set clock_area 0.0
set cell_count 0
set hold_count 0
set clock_count 0
set lvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_L $name]} { incr lvt_count }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_count
      set clock_area [expr {$clock_area + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- timing
set values {}
foreach scene {ss ff} {
  set handle [sta::find_scene $scene]
  dict set values setup_$scene [ps [sta::worst_slack_scene $handle max]]
  dict set values tns_$scene   [ps [sta::total_negative_slack_scene_cmd $handle max]]
  dict set values hold_$scene  [ps [sta::worst_slack_scene $handle min]]
  dict set values hold_tns_$scene [ps [sta::total_negative_slack_scene_cmd $handle min]]
}
set worst_setup [expr {min([dict get $values setup_ss], [dict get $values setup_ff])}]
set worst_hold  [expr {min([dict get $values hold_ss], [dict get $values hold_ff])}]

# ---------------------------------------------------------------- skew
# Latency spread over all register and SRAM clock pins, early against late
# derate, and the largest skew between registers that share a path, which
# the report gives with the clock uncertainty added.
set skew {}
set skew_text ""
foreach scene {ss ff} {
  with_output_to_variable text {report_clock_latency -scenes $scene -digits 1}
  set spread 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> value]} {
      set spread [expr {max($spread, $value)}]
    }
  }
  dict set skew spread_$scene $spread
  append skew_text $text

  with_output_to_variable text {report_clock_skew -scenes $scene -digits 1}
  set uncertainty 0.0
  set pair 0.0
  foreach line [split $text "\n"] {
    regexp {^\s*(-?[0-9.]+)\s+clock uncertainty} $line -> uncertainty
    if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
      set pair [expr {max($pair, $value - $uncertainty)}]
    }
  }
  dict set skew pair_$scene $pair
  append skew_text $text
}

# ---------------------------------------------------------------- write
set out [open $report_file w]
puts $out [format "%-24s %12.1f ps" worst_setup $worst_setup]
puts $out [format "%-24s %12.1f ps" wns [expr {min(0.0, $worst_setup)}]]
puts $out [format "%-24s %12.1f ps" tns [expr {min([dict get $values tns_ss], [dict get $values tns_ff])}]]
puts $out [format "%-24s %12.1f ps" worst_hold $worst_hold]
foreach key {setup_ss tns_ss hold_ss hold_tns_ss setup_ff tns_ff hold_ff hold_tns_ff} {
  puts $out [format "%-24s %12.1f ps" $key [dict get $values $key]]
}
foreach scene {ss ff} {
  puts $out [format "%-24s %12.1f ps" latency_spread_$scene [dict get $skew spread_$scene]]
  puts $out [format "%-24s %12.1f ps" skew_$scene [dict get $skew pair_$scene]]
}
puts $out [format "%-24s %12.1f %%" utilization $utilization]
puts $out [format "%-24s %12d" cells $cell_count]
puts $out [format "%-24s %12d" lvt_cells $lvt_count]
puts $out [format "%-24s %12.1f um2" cell_area $cell_area]
puts $out [format "%-24s %12d" hold_buffers $hold_count]
puts $out [format "%-24s %12.1f um2" hold_buffer_area $hold_area]
puts $out [format "%-24s %12.2f %%" hold_buffer_share [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "%-24s %12d" clock_cells $clock_count]
puts $out [format "%-24s %12.1f um2" clock_cell_area $clock_area]
puts $out [format "%-24s %12.1f um2" tap_area $tap_area]
puts $out [format "%-24s %12.1f um2" fill_area $fill_area]
puts $out [format "%-24s %12.1f um2" macro_area $macro_area]
puts $out [format "%-24s %12.1f um2" core_area $core_area]
foreach {key value} [array get ::route_figures] {
  puts $out [format "%-24s %12s" $key $value]
}
puts $out ""
puts $out $skew_text
close $out

foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
