# ============================================================================
# clocks_moved_buffer.tcl : bad case, clock buffer moved off its wires
# ============================================================================

# Moves the first leaf buffer of the clk tree one row up, so that its
# routed input and output wires no longer reach its pins. Reads CASE_INPUT
# and writes CASE_OUTPUT.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CASE_INPUT)

set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  foreach load [[$output getNet] getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [$inst getName]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "no leaf buffer of the clk tree found"
}
set leaf [$block findInst [lindex [lsort $leaves] 0]]
set height [[$leaf getMaster] getHeight]
lassign [$leaf getLocation] x y
$leaf setPlacementStatus PLACED
$leaf setLocation $x [expr {$y + $height}]
puts "case: [$leaf getName] moved up by one row"

write_db $::env(CASE_OUTPUT)
