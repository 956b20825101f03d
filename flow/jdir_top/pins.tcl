# ===========================================================================
# pins.tcl : jdir_top ports in data-flow order
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Track positions of a layer in microns, every second one within a span.
proc track_slots {layer_name axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  set count 0
  foreach coordinate $coordinates {
    set value [ord::dbu_to_microns $coordinate]
    if {$value >= $low && $value <= $high && [incr count] % 2 == 0} {
      lappend slots [list $value $layer_name]
    }
  }
  return $slots
}

# Spreads the ports evenly over the slots, in the given order.
proc place_in_slots {ports slots edge} {
  global die_width die_height
  set count [llength $ports]
  set room  [llength $slots]
  if {$count > $room} {
    error "pins: $count ports for $room slots on the $edge edge"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $room / $count)}]] position layer
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# ---------------------------------------------------------------- partitions and spine
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jdir_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]

set spine_bottom 0.0
set spine_top    $die_height
set channel_west 0.0
set channel_east $die_width
set die_center   [expr {$die_width / 2}]
foreach bank $banks {
  set box [$bank getBBox]
  set x_low  [ord::dbu_to_microns [$box xMin]]
  set x_high [ord::dbu_to_microns [$box xMax]]
  set y_low  [ord::dbu_to_microns [$box yMin]]
  set y_high [ord::dbu_to_microns [$box yMax]]
  if {$y_high < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, $y_high)}]
  } else {
    set spine_top [expr {min($spine_top, $y_low)}]
  }
  if {$x_high < $die_center} {
    set channel_west [expr {max($channel_west, $x_high)}]
  } else {
    set channel_east [expr {min($channel_east, $x_low)}]
  }
  dict set bank_side [$bank getName] [expr {$x_high < $die_center ? "west" : "east"}]
}

# ---------------------------------------------------------------- north: flit channels
# The flit channels run on M7, the only layer the top has over a partition.
# Their pins are packed at the middle of the edge, on every second M7 track
# of what the supply straps leave free, because the egress side (response
# buffers, arbiters and the outstanding table) sits at the center of the
# spine. Each chiplet's ingress and egress channel take one eighth of that
# span, chiplet 0 at the west end.
set channels 8
set flit_ports {}
for {set chiplet 0} {$chiplet < $channels} {incr chiplet} {
  lappend flit_ports [concat \
    [bus_bits rx${chiplet}_flit*] [bus_bits rx${chiplet}_valid] [bus_bits rx${chiplet}_credit*] \
    [bus_bits tx${chiplet}_flit*] [bus_bits tx${chiplet}_valid] [bus_bits tx${chiplet}_credit]]
}
set flit_count  [llength [concat {*}$flit_ports]]
set strap_share 0.2
set m7_pitch    [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M7] getPitch]]
set flit_span   [expr {min($die_width - 20.0, $flit_count * 2 * $m7_pitch / (1 - $strap_share))}]
set flit_west   [expr {($die_width - $flit_span) / 2}]
set span        [expr {$flit_span / $channels}]
for {set chiplet 0} {$chiplet < $channels} {incr chiplet} {
  set west  [expr {$flit_west + $chiplet * $span}]
  set slots [track_slots M7 x $west [expr {$west + $span}]]
  place_in_slots [lindex $flit_ports $chiplet] $slots north
}
puts [format "pins: flit channels over %.1f um of the north edge, from x %.1f" $flit_span $flit_west]

# ---------------------------------------------------------------- west and east: pass-through bus
# Bit i enters and leaves at the same height, on the M4 and M6 tracks of the
# spine, so each bit runs straight through the flops at the center.
set spine_margin 1.0
set low  [expr {$spine_bottom + $spine_margin}]
set high [expr {$spine_top - $spine_margin}]
set slots [lsort -real -index 0 [concat [track_slots M4 y $low $high] [track_slots M6 y $low $high]]]

place_in_slots [bus_bits pt_in*]  $slots west
place_in_slots [bus_bits pt_out*] $slots east

# ---------------------------------------------------------------- south: clocks, test and scan
# Clocks and reset enter in the channel, under the clock control at the
# center of the spine, and the test register's ports beside the channel.
set clock_ports [concat [bus_bits clk] [bus_bits shift_clk] [bus_bits tck] [bus_bits rst_n]]
place_in_slots $clock_ports [track_slots M7 x [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]] south

set test_ports [bus_bits tap_*]
set test_width 12.0
place_in_slots [lrange $test_ports 0 3] \
  [track_slots M7 x [expr {$channel_west - $test_width}] [expr {$channel_west - 1.0}]] south
place_in_slots [lrange $test_ports 4 end] \
  [track_slots M7 x [expr {$channel_east + 1.0}] [expr {$channel_east + $test_width}]] south

# The stitch stage gives each top chain a stripe of the spine in the order
# of its scan_in port from west to east, so the top's chains are spread over
# the edge, half in each half of the die. Each partition's chains are spread
# in the same way over its own half, and every chain keeps its scan_in and
# scan_out side by side.
set top_chains       $env(SCAN_CHAINS)
set total_chains     [llength [get_ports scan_in*]]
set bank_chains      [expr {($total_chains - $top_chains) / [llength $banks]}]
set stripes_per_half [expr {$top_chains / 2}]

proc chain_pair {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Each chain is keyed by its place along its half, from 0 to 1.
set keyed [dict create west {} east {}]
for {set stripe 0} {$stripe < $stripes_per_half} {incr stripe} {
  set key [expr {($stripe + 0.5) / $stripes_per_half}]
  dict lappend keyed west [list $key $stripe]
  dict lappend keyed east [list $key [expr {$stripes_per_half + $stripe}]]
}

# Partition chains follow the top's, bank by bank in name order.
set first $top_chains
foreach bank $banks {
  set side [dict get $bank_side [$bank getName]]
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    dict lappend keyed $side [list [expr {($chain + 0.5) / $bank_chains}] [expr {$first + $chain}]]
  }
  incr first $bank_chains
}
if {$first != $total_chains} {
  error "pins: $first chains planned for $total_chains scan ports"
}

foreach side {west east} {
  set ports {}
  foreach entry [lsort -real -index 0 [dict get $keyed $side]] {
    lappend ports {*}[chain_pair [lindex $entry 1]]
  }
  if {$side eq "west"} {
    set slots [track_slots M7 x 5.0 [expr {$channel_west - $test_width - 2.0}]]
  } else {
    set slots [track_slots M7 x [expr {$channel_east + $test_width + 2.0}] [expr {$die_width - 5.0}]]
  }
  place_in_slots $ports $slots south
}

# ---------------------------------------------------------------- check
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports left unplaced"
}
