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

# Each supply net in one piece. A net fed only at bumps has no terminal for
# this check to start from, so the sign-off grid check judges it instead.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getBTerms]] == 0} {
    puts "supply: $name has no block pin, its pieces are left to the sign-off grid check"
    continue
  }
  check_power_grid -net $name
  puts "supply: $name in one piece"
}
puts "supply: every supply pin on its net"
