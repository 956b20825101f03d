# ============================================================================
# clocks_slow_branch.tcl : bad case, one clock branch on slow cells
# ============================================================================

# Swaps every LVT buffer of the largest branch below the root of the clk
# tree for its RVT twin, which has the same pins and footprint, so the
# routes still reach them. Reads CASE_INPUT and writes CASE_OUTPUT.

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

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend loads $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $loads]
}

# ---------------------------------------------------------------- branch
set roots [buffer_loads [[$block findBTerm clk] getNet]]
if {[llength $roots] != 1} {
  error "clk drives [llength $roots] buffers, not one root"
}
set branches [buffer_loads [output_net [lindex $roots 0]]]
if {[llength $branches] < 2} {
  error "the root drives [llength $branches] buffers, too few to slow one branch"
}

proc subtree {inst} {
  set found [list $inst]
  foreach load [buffer_loads [output_net $inst]] {
    lappend found {*}[subtree $load]
  }
  return $found
}

set branch [lindex $branches 0]
foreach candidate $branches {
  if {[llength [subtree $candidate]] > [llength [subtree $branch]]} {
    set branch $candidate
  }
}

set swapped 0
set queue [list $branch]
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [[$inst getMaster] getName]
  if {[string match *_L $name]} {
    set slow [$db findMaster [string range $name 0 end-1]R]
    if {$slow eq "NULL"} {
      error "no RVT twin of $name"
    }
    $inst swapMaster $slow
    incr swapped
  }
  lappend queue {*}[buffer_loads [output_net $inst]]
}
puts "case: [llength $branches] branches below the root, $swapped buffers of [$branch getName] made RVT"

write_db $::env(CASE_OUTPUT)
