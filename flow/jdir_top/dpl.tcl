# ===========================================================================
# dpl.tcl : jdir_top lockup latches beside the partitions, then detailed
#           placement
# ===========================================================================

# The scan inputs enter on the south edge, and global placement leaves the
# lockup latches of the north partitions' chains 80 to 110 um below the
# partition's scan input pin. Beside the pin, the long wire lies on the
# latch's input side, where it adds to hold, and the path through the
# transparent latch keeps its length. With LOCKUP_GAP set, each latch goes
# that many um off the partition's edge in front of the pin it drives, and
# legalization takes it to the nearest free site. The top's settings give
# 3 um (layout R6; a trial with 3 um passed flat timing, record "Runs R5,
# C36 to C38 and F7", section 5). Unset, the latches stay where global
# placement put them, as in layout R5.
set block [ord::get_db_block]
set moved 0

# The partition pin that a net reaches, through at most depth buffers
proc partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin [partition_pin [$output getNet] [expr {$depth - 1}]]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
  }
  return ""
}
if {[info exists ::env(LOCKUP_GAP)]} {
  set gap [ord::microns_to_dbu $::env(LOCKUP_GAP)]
  foreach inst [$block getInsts] {
    if {![string match {g_lockup*.u_latch.u_cell} [$inst getName]]} {
      continue
    }
    set pin [partition_pin [[$inst findITerm Q] getNet] 4]
    if {$pin eq ""} {
      error "dpl: [$inst getName] drives no partition pin"
    }
    set box [$pin getBBox]
    set macro [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
      set y [expr {[$macro yMin] - $gap - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "dpl: $moved lockup latches moved beside their partition pins"

source $::env(FLOW_DIR)/common/dpl.tcl
