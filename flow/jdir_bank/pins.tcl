# ===========================================================================
# pins.tcl : jdir_bank ports on the spine edge
# ===========================================================================

# Every port is on the south edge, which faces the spine in the partition's
# own frame. Sub-bank 0 takes the west half and sub-bank 1 the east half, in
# mirrored order, so that each sub-bank's ports lie under its own logic. The
# clock is at the middle, with the common controls beside it, and each scan
# chain's ports lie under the stripe of the half that its flops occupy.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set center [expr {$die_width / 2}]

set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.288}

proc bits {name} {
  set names [lmap port [get_ports -quiet $name] {get_name $port}]
  if {[llength $names] == 0} {
    set names [lmap port [get_ports -quiet "${name}\[*\]"] {get_name $port}]
  }
  return [lsort -dictionary $names]
}

proc slice {names width index} {
  return [lrange $names [expr {$width * $index}] [expr {$width * ($index + 1) - 1}]]
}

# Each pin takes the nearest free M5 track, counted from the track origin.
set used [dict create]
proc put {name x} {
  global used pin_layer pin_size track_offset track_pitch
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  while {[dict exists $used $track]} {
    incr track
  }
  dict set used $track $name
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.144] -pin_size $pin_size
}

# ---------------------------------------------------------------- sizes
set subbanks [llength [bits req_valid]]
set chains [llength [bits scan_in]]
set half_width [expr {$die_width / $subbanks}]
set chains_per_half [expr {$chains / $subbanks}]

# ---------------------------------------------------------------- clock and common controls
put clk $center

set common_ports [concat [bits rst_n] [bits scan_en] [bits test_mode] [bits bank_id] \
  [bits cfg_inject_valid] [bits cfg_inject] [bits cfg_sweep_done]]
set step 0.192
set offset 1
foreach name $common_ports {
  set side [expr {($offset % 2) ? -1 : 1}]
  put $name [expr {$center + $side * $step * (($offset + 1) / 2)}]
  incr offset
}
set common_reach [expr {$step * (($offset + 1) / 2) + 0.5}]

# ---------------------------------------------------------------- scan ports
set stripe [expr {$half_width / $chains_per_half}]
set scan_in [bits scan_in]
set scan_out [bits scan_out]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$chain * $stripe}]
  put [lindex $scan_in $chain] [expr {$left + 0.25 * $stripe}]
  put [lindex $scan_out $chain] [expr {$left + 0.75 * $stripe}]
}

# ---------------------------------------------------------------- sub-bank ports
# Order from the middle outward: error pulses, request, release, response and
# invalidation channels.
set req_width [expr {[llength [bits req_data]] / $subbanks}]
set rsp_width [expr {[llength [bits rsp_data]] / $subbanks}]
set inv_width [expr {[llength [bits inv_data]] / $subbanks}]
set cmp_width [expr {[llength [bits cmp_release]] / $subbanks}]

for {set sub 0} {$sub < $subbanks} {incr sub} {
  set names [concat \
    [slice [bits cfg_ecc_corrected] 1 $sub] \
    [slice [bits cfg_ecc_uncorrectable] 1 $sub] \
    [slice [bits req_valid] 1 $sub] \
    [slice [bits req_credit] 1 $sub] \
    [slice [bits req_data] $req_width $sub] \
    [slice [bits cmp_release] $cmp_width $sub] \
    [slice [bits rsp_credit] 1 $sub] \
    [slice [bits rsp_valid] 1 $sub] \
    [slice [bits rsp_data] $rsp_width $sub] \
    [slice [bits inv_credit] 1 $sub] \
    [slice [bits inv_valid] 1 $sub] \
    [slice [bits inv_data] $inv_width $sub]]

  # The half's inner edge is the die's middle for two sub-banks.
  if {$subbanks == 1} {
    set inner [expr {$center + $common_reach}]
    set direction 1
    set span [expr {$die_width - $inner - 1.0}]
  } elseif {$sub == 0} {
    set inner [expr {$center - $common_reach}]
    set direction -1
    set span [expr {$inner - 1.0}]
  } else {
    set inner [expr {$center + $common_reach}]
    set direction 1
    set span [expr {$die_width - $inner - 1.0}]
  }
  set pitch [expr {$span / [llength $names]}]
  set index 0
  foreach name $names {
    put $name [expr {$inner + $direction * $pitch * ($index + 0.5)}]
    incr index
  }
}

# ---------------------------------------------------------------- check
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port: [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no place"
}
