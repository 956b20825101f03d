# ===========================================================================
# drt.tcl : jdir_top detailed route and hold ECO
# ===========================================================================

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

# Routing the touched nets again changes their parasitics, so the ECO runs
# up to ECO_ROUNDS rounds, until setup, hold and slew are met on the
# extracted wires. In the first layout of the M7 pairs one round left setup
# at -1.1 ps.
set rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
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
  if {$round > 1 && $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
    break
  }
  set before [cell_state $block]

  # Hold repair comes first, because its buffers can break slew themselves:
  # in the first ECO a HB1xp67 that it put 90 um from its flop drove the
  # wire with 342 ps of slew. Slew repair then sees the hold buffers too.
  global_route -start_incremental
  if {$hold_before < 0} {
    repair_timing -hold -hold_margin 2
  }
  if {[worst_setup] < 0} {
    repair_timing -setup -setup_margin 2
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  if {[worst_hold] < 0} {
    repair_timing -hold -hold_margin 2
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
