# ============================================================================
# clocks_fast_step.tcl : bad case, last stagger step on fast cells
# ============================================================================

# Swaps the cells of the last step of the stagger chain (the 24 buffers
# before group 4's tap) for their LVT twins, which have the same pins and
# footprint. The flow marks the chain dont_touch, so the mark is lifted for
# the swap and set again. Reads CASE_INPUT and writes CASE_OUTPUT.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CASE_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# ---------------------------------------------------------------- chain
# Followed from shift_clk through its buffers, past the port buffer and the
# multiplexers, which are no buffers.
set chain {}
set net [[$block findBTerm shift_clk] getNet]
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx2_* [[$inst getMaster] getName]]} {
      set next $inst
    }
  }
  if {$next eq "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_shift_clk* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq "NULL"} {
      break
    }
  } else {
    lappend chain $next
  }
  set net [output_net $next]
}
if {[llength $chain] != 98} {
  error "the stagger chain has [llength $chain] cells, not 98"
}

# ---------------------------------------------------------------- last step
set swapped 0
foreach inst [lrange $chain end-23 end] {
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} {
    error "[$inst getName] is $name, not an RVT cell"
  }
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster [string range $name 0 end-1]L]
  $inst setDoNotTouch 1
  incr swapped
}
puts "case: $swapped of [llength $chain] stagger cells made LVT, from [[lindex $chain end-23] getName]"

write_db $::env(CASE_OUTPUT)
