# ===========================================================================
# stitch.tcl : scan chains stitched by location
# ===========================================================================

# Chain i runs from scan_in[i] to scan_out[i] through one vertical stripe of
# the placed flops. Stripes hold equal counts and follow the order of their
# ports along the edge. In a stripe the chain climbs the west half and comes
# down the east half, in bands of two rows that alternate direction, so each
# flop's neighbour is close and likely on the same clock leaf once the tree
# is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_MAX)
set band [expr {round(0.54 * $dbu)}]

set no_tail {}
if {[info exists ::env(SCAN_NO_TAIL)]} {
  set no_tail $::env(SCAN_NO_TAIL)
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total == 0} {
  error "stitch: no scan flops"
}

# ---------------------------------------------------------------- stripes
# Chains take the order of their scan_in ports from west to east.
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend order [list $chain [$box xMin]]
}
set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]

set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set first 0
set members [dict create]
for {set rank 0} {$rank < $chain_count} {incr rank} {
  set size [expr {$base + ($rank < $extra ? 1 : 0)}]
  dict set members [lindex $order $rank] [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
}

# ---------------------------------------------------------------- order in a stripe
# Flops of one clock net (a gated clock's leaf) stay together, so that a
# chain changes clock net as seldom as the stripe allows. The groups follow
# each other from the bottom up.
proc serpentine {stripe upward} {
  global band
  set groups [dict create]
  foreach flop $stripe {
    lassign $flop inst x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    dict lappend groups $clock [list $inst $row $along $y]
  }
  set ordered {}
  dict for {clock members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 3]
    }
    lappend ordered [list [expr {$total / [llength $members]}] $members]
  }
  set sequence {}
  foreach group [lsort -integer -index 0 $ordered] {
    set keyed [lsort -integer -index 2 [lindex $group 1]]
    set keyed [lsort -integer -index 1 $keyed]
    lappend sequence {*}[lmap entry $keyed {lindex $entry 0}]
  }
  if {!$upward} {
    set sequence [lreverse $sequence]
  }
  return $sequence
}

set chain_lists [dict create]
dict for {chain stripe} $members {
  set half [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  set sequence [concat [serpentine $west 1] [serpentine $east 0]]

  # A chain must not end on a synchronizer's first stage, which would put
  # the asynchronous capture straight on the scan output.
  set last [expr {[llength $sequence] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![matches [[lindex $sequence $index] getName] $no_tail]} { break }
  }
  if {$index != $last} {
    set tail [lindex $sequence $index]
    set sequence [lreplace $sequence $index $index]
    lappend sequence $tail
  }
  dict set chain_lists $chain $sequence
}

# ---------------------------------------------------------------- wiring
# Each scan port gets a buffer of its own beside its pin, as every other port
# has one. Ports that drove nothing, or were tied, got none in global
# placement.
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set name [string map {[ _ ] {}} $port_name]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set box [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffered_input {name} {
  set net [port_net $name]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set buffer [port_buffer $name]
    [$buffer findITerm A] connect $net
  }
  set output [$buffer findITerm Y]
  set buffered [$output getNet]
  if {$buffered eq "NULL"} {
    set buffered [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
    $output connect $buffered
  }
  return $buffered
}

proc stitch_input {name first_flop} {
  [$first_flop findITerm SI] connect [buffered_input $name]
}

# ---------------------------------------------------------------- test mode
# Some chains end on storage flops that rst_n does not clear, so their
# scan_out would stay unknown after reset. Each tail therefore reaches its
# port through an AND gate with test_mode, which is low in functional mode.
# A level without a test_mode port takes the net on its partitions' pins.
if {[$block findBTerm test_mode] ne "NULL"} {
  set test_mode_net [buffered_input test_mode]
} else {
  set test_mode_net "NULL"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm test_mode]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set test_mode_net [$pin getNet]
      break
    }
  }
  if {$test_mode_net eq "NULL"} {
    error "stitch: no test_mode port, and no partition pin named test_mode"
  }
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc gate_tail {name qn_net beside} {
  global block gate_master test_mode_net
  set label [string map {[ _ ] {}} $name]
  set gate [odb::dbInst_create $block $gate_master ${label}_gate]
  lassign [$beside getLocation] x y
  $gate setLocation [expr {$x + [[$beside getMaster] getWidth]}] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $qn_net
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block ${label}_gated]
  [$gate findITerm Y] connect $gated
  return $gated
}

# The RTL ties each scan output low. The tie cell goes, and the last flop's
# QN drives the port's output buffer through its gate, or a new buffer if
# the port had none.
proc stitch_output {name last_flop} {
  set net [port_net $name]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "stitch: $name is driven by [$tie getName], not a tie cell"
    }
    $driver disconnect
    set in_use 0
    foreach iterm [$tie getITerms] {
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL" && [$tie_net getSigType] eq "SIGNAL"} { set in_use 1 }
    }
    if {!$in_use} {
      odb::dbInst_destroy $tie
    }
  }
  set qn_net [[$last_flop findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create [ord::get_db_block] "${name}_tail"]
    [$last_flop findITerm QN] connect $qn_net
  }
  if {[llength [$net getBTerms]] > 0} {
    set buffer [port_buffer $name]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [gate_tail $name $qn_net $buffer]
    return
  }
  set gated [gate_tail $name $qn_net [[lindex [$net getITerms] 0] getInst]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbNet_destroy $net
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
# Every SDFH inverts, so a chain of odd length gives scan_out inverted.
puts $report [format "%-6s %6s %10s %9s  %s" chain flops length_um inverting "first / last"]
set longest 0
set shortest $total
dict for {chain sequence} $chain_lists {
  stitch_input "scan_in\[$chain\]" [lindex $sequence 0]
  set previous [lindex $sequence 0]
  set length 0
  foreach flop [lrange $sequence 1 end] {
    set qn [$previous findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $qn connect $net
    }
    [$flop findITerm SI] connect $net
    lassign [center_of $previous] x0 y0
    lassign [center_of $flop] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $flop
  }
  stitch_output "scan_out\[$chain\]" $previous

  set size [llength $sequence]
  set longest [expr {max($longest, $size)}]
  set shortest [expr {min($shortest, $size)}]
  set inverting [expr {$size % 2 ? "yes" : "no"}]
  puts $report [format "%-6d %6d %10.1f %9s  %s / %s" $chain $size [expr {double($length) / $dbu}] $inverting \
    [[lindex $sequence 0] getName] [$previous getName]]
}
close $report

puts "stitch: $total flops in $chain_count chains, $shortest to $longest"
if {$longest > $chain_limit} {
  error "stitch: a chain of $longest flops is over $chain_limit"
}
if {$longest > 1.05 * $shortest} {
  error "stitch: chains from $shortest to $longest flops differ by over 5%"
}
