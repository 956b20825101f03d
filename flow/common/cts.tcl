# ===========================================================================
# cts.tcl : clock tree, then setup and hold repair
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- SRAM clocks
# The tree builder puts SRAMs on a macro tree of their own, which clocked them
# well before the flops. Their clock pins leave the net now and join the
# register tree once it is built. A partition's clock pin stays, because its
# view gives the latency inside it.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  foreach name {clk wclk rclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# ---------------------------------------------------------------- tree
# The bound on skew (ps) keeps the builder from spending skew on data paths.
# It lies well inside the stagger group's 60 ps, to leave room for routing.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 35

# ---------------------------------------------------------------- SRAM leaves
# An SRAM clock pin loads as much as some 50 flops, so it gets a leaf buffer
# of its own. That buffer hangs on the net above the leaf of the nearest scan
# flop, so the SRAM sits at the depth of the registers around its pin edge.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

set flop_clocks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lappend flop_clocks [list $pin {*}[pin_center $pin]]
  }
}

set index 0
foreach pin $sram_clocks {
  lassign [pin_center $pin] x y
  set nearest "NULL"
  set nearest_distance inf
  foreach entry $flop_clocks {
    lassign $entry flop_pin flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $flop_pin
    }
  }

  set leaf_driver [driver_of [$nearest getNet]]
  set leaf_buffer [$leaf_driver getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent_net

  # The buffer goes just outside the pin edge, and detailed placement
  # legalizes it.
  set macro_box [[$pin getInst] getBBox]
  set outside [expr {round(2.0 * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $outside}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $outside}]
  }
  set sram_pin {}
  set pin_name [[$pin getMTerm] getName]
  foreach candidate [get_pins -of_objects [get_nets [$parent_net getName]]] {
    if {[string match */$pin_name [get_full_name $candidate]]} {
      set sram_pin $candidate
    }
  }
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $sram_pin \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts [format "cts: %s/$pin_name beside %s, %.1f um from its flop" [[$pin getInst] getName] \
    [$leaf_buffer getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}

# ---------------------------------------------------------------- constraints
read_constraints_after_tree

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
source $::env(FLOW_DIR)/common/port_buffers.tcl
if {[restore_port_buffers] > 0} {
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
}
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/route_report.tcl
