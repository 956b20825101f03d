# ===========================================================================
# drt.tcl : jdir_top detailed route and hold ECO
# ===========================================================================

# ---------------------------------------------------------------- decaps
# About three quarters of the top's rows stay empty. Filled after routing
# with the two filler cells alone they took 1.44 million instances, which
# made the database 2.6 times the size of the routed one. Long empty
# stretches of a row take decap cells now, placed before detailed routing
# so that the router sees their first-metal shapes. Each stretch keeps
# DECAP_MARGIN um free at both ends, so that the ECO's buffers still find
# room beside the logic, and the fillers close the rest after routing.
proc place_decaps {master_name margin_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "drt: no decap cell $master_name"
  }
  set width [$master getWidth]
  set margin [ord::microns_to_dbu $margin_um]

  # Every placed instance and placement blockage occupies its box, widened
  # by the margin along the row.
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
  set row_of [dict create]
  foreach row $rows {
    dict set row_of [expr {([[$row getBBox] yMin] - $bottom) / $row_height}] $row
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set busy [dict create]
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set first [expr {([$box yMin] - $bottom) / $row_height}]
    set last [expr {([$box yMax] - $bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend busy $index [list $x0 $x1]
    }
  }

  set placed 0
  dict for {index row} $row_of {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans {}
    if {[dict exists $busy $index]} {
      set spans [lsort -integer -index 0 [dict get $busy $index]]
    }
    lappend spans [list [expr {[$box xMax] - $margin}] [$box xMax]]
    set free [expr {$origin + $margin}]
    foreach span $spans {
      lassign $span x0 x1
      # Sites from the first whole one after the free edge
      set x [expr {$origin + (($free - $origin + $site - 1) / $site) * $site}]
      while {$x + $width <= $x0} {
        set inst [odb::dbInst_create $block $master "decap_${placed}"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
        incr x $width
      }
      set free [expr {max($free, $x1)}]
    }
  }
  return $placed
}

set decap_margin 1.0
if {[info exists ::env(DECAP_MARGIN)]} {
  set decap_margin $::env(DECAP_MARGIN)
}
set decaps [place_decaps DECAPx10_ASAP7_75t_R $decap_margin]
global_connect
puts [format "drt: %d decap cells in the empty stretches of the rows, %.1f um from any cell" \
        $decaps $decap_margin]

source $::env(FLOW_DIR)/common/drt.tcl

# ---------------------------------------------------------------- ECO
# Three kinds of miss appear only on the extracted wires. Setup on the long
# paths from the partitions' outputs to the transmit ports can lose a few ps
# against global route (-13.2 ps at SS after the grid of M7 pairs). The scan inputs into
# the lockup latches meet hold at global route and can miss it by a few ps.
# A weak hold buffer that drives a long routed wire can break the slew limit
# of 320 ps at SS, and the slow edge then costs setup too (a HB1xp67 on
# pt_in[59] drove 15.7 fF with 363 ps of slew in sign-off's extraction). The
# ECO repairs slew and capacitance with a margin (ECO_SLEW_MARGIN percent),
# since the router's extraction reads slews lower than sign-off's, and hold
# where it misses. Only the nets of cells that were added, resized or moved
# are routed again.
proc worst_hold {} {
  set worst 0.0
  foreach scene {ss ff} {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min])}]
  }
  return $worst
}

proc worst_setup {} {
  set worst 0.0
  foreach scene {ss ff} {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max])}]
  }
  return $worst
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set slew_margin 15
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}

# Setup is repaired to a margin (ECO_SETUP_MARGIN ps at SS) wherever it
# falls short of it. The router's extraction splits a long straight wire
# into many short pieces, while sign-off's puts the wire's capacitance at
# the far end of one resistor, so sign-off reads the paths on the long port
# wires over the north partitions later. On layout R6, read with sign-off's
# own parasitics in the router, setup was up to 10.1 ps worse than on the
# router's extraction (tx2_credit: +6.2 ps against -2.2 ps), and up to
# 16.5 ps better on other paths. Unset, the margin is 2 ps.
set setup_margin 2
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

# Hold is repaired wherever it falls short of ECO_HOLD_MARGIN ps, to that
# margin; unset, wherever it misses, to 2 ps.
set hold_target 0
set hold_margin 2
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_target $::env(ECO_HOLD_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Routing the touched nets again changes their parasitics, so the ECO runs
# up to ECO_ROUNDS rounds, until setup, hold and slew are met on the
# extracted wires. In the first layout of the M7 pairs one round left setup
# at -1.1 ps.
set rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# With LOCKUP_HOLD_MARGIN set (ps at the fast corner), each round also pads
# the lockup latch inputs that miss that hold margin with a hold buffer
# beside the latch, up to three deep, and repairs setup again with the pads
# kept. Flat timing read hold there 4.7 ps lower than the top alone in shift
# mode, and the flow's merged mode 1.5 ps higher. A trial with 12 ps lost
# 19.5 ps of setup at SS in func mode, where the latches borrow (record
# "Runs R5, C36 to C38 and F7", section 5), so it is unset.
set lockup_margin ""
if {[info exists ::env(LOCKUP_HOLD_MARGIN)]} {
  set lockup_margin $::env(LOCKUP_HOLD_MARGIN)
}
set lockup_buffer HB1xp67_ASAP7_75t_R

proc lockup_inputs {} {
  return [get_pins -quiet {g_lockup*.u_latch.u_cell/D}]
}

proc lockup_hold {pin} {
  set worst 1e6
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -to $pin -scenes $scene] {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  return $worst
}

proc worst_lockup_hold {} {
  set worst 1e6
  foreach pin [lockup_inputs] {
    set worst [expr {min($worst, [lockup_hold $pin])}]
  }
  return $worst
}

proc pad_lockup_inputs {margin buffer} {
  set added 0
  for {set depth 1} {$depth <= 3} {incr depth} {
    set short {}
    foreach pin [lockup_inputs] {
      if {[lockup_hold $pin] < $margin} {
        lappend short $pin
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name lockup_hold -net_name lockup_hold
      incr added
    }
  }
  puts [format "drt: %d hold buffers in front of lockup latches, worst lockup hold %.1f ps" \
          $added [worst_lockup_hold]]
  return $added
}

set block [ord::get_db_block]
set ::route_figures(eco_cells) 0
set ::route_figures(eco_nets) 0
set ::route_figures(eco_rounds) 0
for {set round 1} {$round <= $rounds} {incr round} {
  # The port budgets count from the registers' mean clock arrival, which
  # the ECO moves, so the constraints are read again as sign-off reads them
  # on the final layout. With the references of the unrepaired layout, a
  # round closed setup that the final stage then found 2.2 ps short.
  read_constraints_after_tree
  set setup_before [worst_setup]
  set hold_before [worst_hold]
  set slew_before [sta::max_slew_violation_count]
  puts [format "drt: before ECO round %d, worst setup %.1f ps, worst hold %.1f ps, %d slew misses at the limit" \
          $round $setup_before $hold_before $slew_before]
  set lockup_short 0
  if {$lockup_margin ne ""} {
    set lockup_before [worst_lockup_hold]
    set lockup_short [expr {$lockup_before < $lockup_margin}]
    puts [format "drt: before ECO round %d, worst lockup hold %.1f ps against %.1f" \
            $round $lockup_before $lockup_margin]
  }
  if {$round > 1 && $setup_before >= 0 && $hold_before >= $hold_target && $slew_before == 0 && !$lockup_short} {
    break
  }
  set before [cell_state $block]

  # Hold repair comes first, because its buffers can break slew themselves:
  # in the first ECO a HB1xp67 that it put 90 um from its flop drove the
  # wire with 342 ps of slew. Slew repair then sees the hold buffers too.
  global_route -start_incremental
  if {$hold_before < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[worst_setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  if {[worst_hold] < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$lockup_margin ne ""} {
    if {[pad_lockup_inputs $lockup_margin $lockup_buffer] > 0 && [worst_setup] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
  }
  detailed_placement
  global_route -end_incremental

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  incr ::route_figures(eco_rounds)
  incr ::route_figures(eco_cells) $changed
  incr ::route_figures(eco_nets) [dict size $touched]
  if {[dict size $touched] == 0} {
    break
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "drt: ECO round $round changed $changed cells and routes [dict size $touched] nets again"

  detailed_route \
    -output_drc $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 5400 \
    -verbose 1
  set ::route_figures(drc_violations) [drt::detailed_route_num_drvs]

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
read_constraints_after_tree
source $::env(FLOW_DIR)/common/route_report.tcl
puts [format "drt: after the ECO, worst setup %.1f ps, worst hold %.1f ps, %d slew misses at the limit" \
        [worst_setup] [worst_hold] [sta::max_slew_violation_count]]
