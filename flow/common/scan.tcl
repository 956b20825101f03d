# ===========================================================================
# scan.tcl : swap plain flops for SDFH scan flops
# ===========================================================================

# Each DFFHQNx* becomes the SDFHx* of the same drive. Both have QN only and
# the same polarity, so D, CLK and QN move across unchanged. SE goes to the
# scan enable and SI stays open until the stitch stage. The new flop keeps
# the old one's name, place and region.

set block [ord::get_db_block]
set db [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

proc excluded {name} {
  global exclude
  foreach pattern $exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------- enable net
# A level without a scan_en port takes the net that drives the scan_en pins
# of its partitions.
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL"} {
  set enable_net [$scan_en getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
  }
} else {
  set enable_net "NULL"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm scan_en]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set enable_net [$pin getNet]
      break
    }
  }
  if {$enable_net eq "NULL"} {
    error "scan: no scan_en port, and no partition pin named scan_en"
  }
}

# ---------------------------------------------------------------- swap
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC|DFFASRH|DFFL)} $master_name] && ![excluded [$inst getName]]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  if {[excluded [$inst getName]]} { continue }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

# ---------------------------------------------------------------- clock gates
# A clock gate that synthesis inferred has its SE tied low. It takes the scan
# enable too, so that shift reaches the flops behind it.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    $pin connect $enable_net
    incr gates
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      $pin disconnect
      $pin connect $enable_net
      incr gates
      break
    }
  }
}

puts "scan: $swapped flops swapped, $gates clock gates joined to the scan enable"
if {[llength $refused] > 0} {
  foreach entry [lrange $refused 0 19] {
    puts "scan: no scan twin for $entry"
  }
  error "scan: [llength $refused] flops have no scan twin"
}

global_connect
