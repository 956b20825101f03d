# ===========================================================================
# floorplan.tcl : jdir_bank outline, rows and tracks
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- outline
# The core is sized for the final utilization, after scan, the clock tree,
# hold buffers and repair have grown the synthesized cells by AREA_GROWTH.
# Taps take about 1.5% of the cell area.
set final_area [expr {$cell_area * $::env(AREA_GROWTH) * 1.015 + $macro_area}]
set core_area [expr {$final_area / $::env(TARGET_UTILIZATION)}]

set margin_x 0.432
set margin_y 0.540
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
} else {
  set core_height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set die_height [expr {ceil(($core_height + 2 * $margin_y) / 1.08) * 1.08}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set core_width [expr {$core_area / $core_height}]
  set die_width [expr {ceil(($core_width + 2 * $margin_x) / 0.432) * 0.432}]
}

puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- record
set out [open $::env(BUILD_DIR)/outline.txt w]
puts $out [format "%-16s %10.3f" die_width $die_width]
puts $out [format "%-16s %10.3f" die_height $die_height]
puts $out [format "%-16s %10.1f" cell_area $cell_area]
puts $out [format "%-16s %10.1f" macro_area $macro_area]
puts $out [format "%-16s %10.1f" planned_core $core_area]
close $out
