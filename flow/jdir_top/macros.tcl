# ===========================================================================
# macros.tcl : jdir_top regfiles, spine center regions and taps
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc make_region {name boxes insts} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  foreach inst $insts {
    $region addInst $inst
  }
  return $region
}

# ---------------------------------------------------------------- spine
set spine_bottom 0.0
set spine_top    $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jdir_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set spine_height [expr {$spine_top - $spine_bottom}]
set center_x     [snap [expr {$die_width / 2}] 0.054]
set center_y     [snap [expr {($spine_bottom + $spine_top) / 2}] $row_height]

set macro_halo 1.08

# ---------------------------------------------------------------- pass-through flops
# The flops that the pass-through inputs load are kept in a strip at the
# center of the spine. Each bit's wire runs straight between its two pins, so
# wire length alone would leave the flop anywhere along it. Every input also
# takes two or three hold buffers beside its flop, so the strip is sized for
# the flops at 35% density. At 70% (5.2 um) the strip's column was the one
# that overflowed over the whole height of the spine after global routing.
set pt_flops {}
foreach bterm [$block getBTerms] {
  if {![string match pt_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pt_flops $inst
    }
  }
}
set scan_flop_area [master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]]
set strip_height   [expr {$spine_height - 2 * $macro_halo}]
set strip_width    [snap [expr {[llength $pt_flops] * $scan_flop_area / (0.35 * $strip_height)}] 0.054]

# ---------------------------------------------------------------- clock control
# The partitions' group multiplexers and the shift stagger chain sit in a
# box at the center of the strip, so the four partition clock pins, at the
# middle of each partition's spine edge, are reached over equal wires. The
# cells are found by tracing back from those pins through combinational
# cells. Group 0's multiplexer drives the top's own registers and is left to
# the placer.
set clock_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jdir_bank"} {
    lappend pending [[$inst findITerm clk] getNet]
  }
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    lappend clock_cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]

set clock_area 0.0
foreach inst $clock_cells {
  set clock_area [expr {$clock_area + [master_area [$inst getMaster]]}]
}
set clock_box_height [snap [expr {max(4 * $row_height, 2.0 * $clock_area / $strip_width)}] $row_height]

set strip_x0 [expr {$center_x - $strip_width / 2}]
set strip_x1 [expr {$center_x + $strip_width / 2}]
set clock_y0 [expr {$center_y - $clock_box_height / 2}]
set clock_y1 [expr {$center_y + $clock_box_height / 2}]

make_region pass_through [list \
  [list $strip_x0 [expr {$spine_bottom + $macro_halo}] $strip_x1 $clock_y0] \
  [list $strip_x0 $clock_y1 $strip_x1 [expr {$spine_top - $macro_halo}]]] $pt_flops
make_region clock_control [list [list $strip_x0 $clock_y0 $strip_x1 $clock_y1]] $clock_cells

# ---------------------------------------------------------------- outstanding-table regfiles
# The regfiles stand at a quarter and three quarters of the die's width,
# upright and centered in the spine, with their pin edge facing the center.
# The center belongs to the egress logic: with the regfiles beside the strip,
# WNS was -54 ps after placement and -371 ps after global routing, and at
# the quarter points -42 and -59 ps. Rows stay free around them for about
# five hold buffers on each input pin.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles [list [$inst getName] $inst]
  }
}
set regfiles [lmap pair [lsort -dictionary -index 0 $regfiles] {lindex $pair 1}]
if {[llength $regfiles] != 2} {
  error "macros: expected 2 regfiles, found [llength $regfiles]"
}

set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width  [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
# The regfiles' M4 pins sit on the 0.048 um M4 track grid only when the
# macro's origin does; 2.16 um is a multiple of both that and the row height.
set regfile_y      [snap [expr {$center_y - $regfile_height / 2}] 2.16]

# Pins lie on the west edge at R0, so the west regfile is mirrored about y.
set west_x [snap [expr {0.25 * $die_width - $regfile_width / 2}] 0.432]
set east_x [snap [expr {0.75 * $die_width - $regfile_width / 2}] 0.432]

# Both pin edges keep the same offset to the M5 tracks, which the west one
# takes from the grid of 0.432 um. With an M5 track through the middle of
# every east pin, the router dropped a via onto each pin and left 344
# spacing faults and shorts along that edge; the west pins, which fall
# between two M5 tracks, routed clean.
set pin_box   [lindex [[lindex [[lindex [$regfile_master getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_width [ord::dbu_to_microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
set m5_pitch  [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set west_pins [expr {$west_x + $regfile_width - $pin_width}]
set shift     [expr {fmod($west_pins - $east_x, $m5_pitch)}]
set east_x    [expr {round(($east_x + ($shift < 0 ? $shift + $m5_pitch : $shift)) * 1000) / 1000.0}]
place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $west_x $regfile_y] -orientation MY -exact
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $east_x $regfile_y] -orientation R0 -exact
foreach regfile $regfiles {
  $regfile setPlacementStatus FIRM
}

# ---------------------------------------------------------------- rows and taps
# Row pieces narrower than this are dropped, which leaves the channels
# between the partitions without cells. A cell there would be pulled toward
# a pin, far from the logic that it serves.
set row_minimum 8.0

tapcell \
  -tapcell_master $env(TAP_CELL) \
  -endcap_master  $env(TAP_CELL) \
  -distance       25 \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_minimum

# ---------------------------------------------------------------- keep-outs
# The row cuts follow the row grid, so a row that only grazes the halo keeps
# its sites. A hard blockage over each halo keeps repair buffers out too.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "jdir_bank"} { continue }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ---------------------------------------------------------------- record
puts [format "macros: pass-through strip %6.2f um wide, %d flops" $strip_width [llength $pt_flops]]
puts [format "macros: clock control      %6.2f um tall, %d cells, %.1f um2" \
        $clock_box_height [llength $clock_cells] $clock_area]
puts [format "macros: regfiles at x      %6.2f and %.2f, y %.2f" $west_x $east_x $regfile_y]
