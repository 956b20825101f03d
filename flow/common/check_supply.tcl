# ===========================================================================
# check_supply.tcl : supply pins connected, grid in one piece
# ===========================================================================

# Every supply pin of every instance
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins off the grid, first: [lrange $floating 0 4]"
}

# Each supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supply: every supply pin connected, VDD and VSS in one piece"
