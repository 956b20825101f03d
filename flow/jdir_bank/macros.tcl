# ===========================================================================
# macros.tcl : jdir_bank SRAM placement and tap cells
# ===========================================================================

# Each sub-bank's four SRAMs stand upright against the north edge of its
# half, in three columns: the two region SRAMs, then the two line SRAMs one
# above the other. The first column is flush with the partition's side edge,
# and every column turns its pin edge towards the strip of logic on its inner
# side, so the west half uses MY and the east half R0. The sub-bank's
# pipeline fills the rows below the columns and the strips between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set center [expr {($core_lx + $core_ux) / 2}]

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros sit on the site grid, 0.054 um across and 0.27 um high.
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ---------------------------------------------------------------- columns
# Names sort by sub-bank, so each master's list splits into equal halves.
set regions [macros_of fakeram_256x128]
set lines [macros_of fakeram_256x64]
set subbanks [expr {[llength $regions] / 2}]
set column_width [lindex [size_of fakeram_256x128] 0]

set half_width [expr {($core_ux - $core_lx) / $subbanks}]
set gap [expr {($half_width - 3 * $column_width) / 3}]

for {set sub 0} {$sub < $subbanks} {incr sub} {
  set columns [list \
    [list [lindex $regions [expr {2 * $sub}]]] \
    [list [lindex $regions [expr {2 * $sub + 1}]]] \
    [list [lindex $lines [expr {2 * $sub}]] [lindex $lines [expr {2 * $sub + 1}]]]]

  set mirrored [expr {$sub == 1}]
  set orientation [expr {$mirrored ? "R0" : "MY"}]

  set index 0
  foreach column $columns {
    # West half: the column, then a gap, from the west edge. The east half is
    # its mirror image about the middle.
    set west [expr {$core_lx + ($column_width + $gap) * $index}]
    if {$mirrored} {
      set west [expr {2 * $center - $west - $column_width}]
    }
    set x [on_grid $west 0.054]
    set top $core_uy
    foreach name $column {
      set height [lindex [size_of [[[$block findInst $name] getMaster] getName]] 1]
      set y [on_grid [expr {$top - $height}] 0.27]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation

      # One row between stacked SRAMs. Abutted, their supply bars meet in a
      # sliver on M4 that takes no via to the M5 straps.
      set top [expr {$y - 0.27}]
    }
    incr index
  }
}

# ---------------------------------------------------------------- keep-outs
# A partial blockage along each pin edge keeps room for the hold buffers of
# the SRAM inputs, which need about 50 ps of hold at every corner, or some
# five buffers an input.
set pin_strip 4.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set lx [$box xMax]
    set ux [expr {[$box xMax] + round($pin_strip * $dbu)}]
  } else {
    set lx [expr {[$box xMin] - round($pin_strip * $dbu)}]
    set ux [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $lx [$box yMin] $ux [$box yMax]]
  $blockage setMaxDensity 50
}

# ---------------------------------------------------------------- taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
