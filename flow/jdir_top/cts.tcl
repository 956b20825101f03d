# ===========================================================================
# cts.tcl : jdir_top clock trees from the group multiplexers
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_buffer BUFx12f_ASAP7_75t_L

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ---------------------------------------------------------------- group multiplexers
# Every multiplexer takes clk on one input. The one whose output reaches no
# partition is group 0, which clocks the top's own registers.
set clk_net [[$block findBTerm clk] getNet]
set shift_net [[$block findBTerm shift_clk] getNet]

set group_muxes {}
set bank_routes {}
set group0_mux "NULL"
foreach iterm [$clk_net getITerms] {
  set mux [$iterm getInst]
  lappend group_muxes $mux
  set sink "NULL"
  foreach load [[output_net $mux] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "jdir_bank"} { set sink $load }
  }
  if {$sink eq "NULL"} {
    set group0_mux $mux
  } else {
    lappend bank_routes [list [[$sink getInst] getName] $mux $sink]
  }
}
set bank_routes [lsort -index 0 $bank_routes]
if {$group0_mux eq "NULL" || [llength $bank_routes] != 4} {
  error "cts: expected group 0 and four partition multiplexers on clk"
}
set group0_net [output_net $group0_mux]

# The select inverters belong to the multiplexers
set control_cells $group_muxes
foreach mux $group_muxes {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      lappend control_cells [$driver getInst]
    }
  }
}
set control_cells [lsort -unique $control_cells]

# ---------------------------------------------------------------- stagger chain
# Followed from shift_clk through its buffers, in order
set chain_cells {}
set chain_nets [list $shift_net]
set net $shift_net
while {1} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $group_muxes $inst] < 0} { set next $inst }
  }
  if {$next eq "NULL"} { break }
  lappend chain_cells $next
  set net [output_net $next]
  lappend chain_nets $net
}
if {[llength $chain_cells] != 98} {
  error "cts: stagger chain has [llength $chain_cells] cells, expected 98"
}

# ---------------------------------------------------------------- chain placement
# The chain is laid out as a serpentine of abutted columns on the rows that
# lie wholly inside the clock control region, so its wires stay a cell long
# and the stagger steps keep the delay that the cells alone give. It is
# fixed before the legalizer runs.
set region [$block findRegion clock_control]
set region_box [lindex [$region getBoundaries] 0]
set cell_width [[[lindex $chain_cells 0] getMaster] getWidth]

set chain_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]
      && [$box xMin] <= [$region_box xMin] && [$box xMax] >= [$region_box xMax]} {
    lappend chain_rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
  }
}
set chain_rows [lsort -integer -index 0 $chain_rows]
set row_count [llength $chain_rows]
set column_count [expr {([llength $chain_cells] + $row_count - 1) / $row_count}]
lassign [lindex $chain_rows 0] row_y row_orient row_x site_width

# The columns start at the first site of the region clear of fixed cells
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set chain_x [expr {$row_x + ([$region_box xMin] - $row_x + $site_width - 1) / $site_width * $site_width}]
set block_y0 [lindex $chain_rows 0 0]
set block_y1 [expr {[lindex $chain_rows end 0] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
while {1} {
  set chain_x1 [expr {$chain_x + $column_count * $cell_width}]
  set clear 1
  foreach box $fixed_boxes {
    if {[$box xMax] > $chain_x && [$box xMin] < $chain_x1 && [$box yMax] > $block_y0 && [$box yMin] < $block_y1} {
      set clear 0
      break
    }
  }
  if {$clear} { break }
  incr chain_x $site_width
  if {$chain_x1 > [$region_box xMax]} {
    error "cts: no room for the stagger chain in the clock control region"
  }
}

set position 0
foreach inst $chain_cells {
  set column [expr {$position / $row_count}]
  set step [expr {$position % $row_count}]
  set row_index [expr {$column % 2 == 0 ? $step : $row_count - 1 - $step}]
  lassign [lindex $chain_rows $row_index] y orient
  $inst setOrient $orient
  $inst setLocation [expr {$chain_x + $column * $cell_width}] $y
  $inst setPlacementStatus FIRM
  incr position
}
puts [format "cts: stagger chain of %d cells in %d columns of %d rows at %.3f %.3f um" \
        [llength $chain_cells] $column_count $row_count \
        [expr {double($chain_x) / $dbu}] [expr {double($block_y0) / $dbu}]]

# ---------------------------------------------------------------- port trunks
# clk and shift_clk enter from the south pins through the channel, which has
# no rows, so each gets one buffer where it reaches the spine.
set spine_bottom 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "jdir_bank" && [$box yMax] < [[$block getDieArea] yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
foreach port {clk shift_clk} {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] {sta_pin $iterm}]
  set port_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  insert_buffer -buffer_cell $tree_buffer -load_pins $loads \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($spine_bottom) / $dbu + 2.0}]] \
    -buffer_name clkbuf_${port}_port -net_name clknet_${port}_port
}

# ---------------------------------------------------------------- partition routes
# Each partition's clock pin gets a chain of buffers from its multiplexer,
# up or down the spine first and then along its edge, which keeps the
# buffers clear of the register files. The partition's tree lies inside it.
set route_step 40.0

proc buffer_route {name mux sink buffer step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_center [driver_of [output_net $mux]]] x0 y0
  lassign [pin_center $sink] x1 y1
  set edge_y [expr {$y1 > $y0 ? $y1 - 3 * $dbu : $y1 + 3 * $dbu}]
  set vertical [expr {abs($edge_y - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $dbu / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($index) * $length / $count}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($edge_y > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $edge_y
    }
    insert_buffer -buffer_cell $buffer -load_pins [sta_pin $sink] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_${name}_$index -net_name clknet_${name}_$index
  }
  return $count
}

foreach route $bank_routes {
  lassign $route bank mux sink
  set count [buffer_route $bank $mux $sink $tree_buffer $route_step]
  puts "cts: $bank/clk over $count buffers"
}

# ---------------------------------------------------------------- clock control untouched
set_dont_touch [lmap inst [concat $chain_cells $control_cells] {get_cells [$inst getName]}]
set_dont_touch [lmap net [lrange $chain_nets 1 end] {get_nets [$net getName]}]

# ---------------------------------------------------------------- SRAM clocks
# The regfile clock pins leave the group 0 net so that the builder gives
# them no macro tree of their own, and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  foreach name {clk wclk rclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# ---------------------------------------------------------------- trees
# The builder starts only from the nets named here. Without the list it
# buffered through the multiplexers into the stagger chain (up to 165
# levels) and put the partition pins on a macro tree.
set tree_nets [list [$group0_net getName]]
set tck_net [[$block findBTerm tck] getNet]
if {[llength [$tck_net getITerms]] > 0} {
  lappend tree_nets [$tck_net getName]
}

clock_tree_synthesis \
  -clk_nets   $tree_nets \
  -root_buf   BUFx16f_ASAP7_75t_L \
  -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew   35

# ---------------------------------------------------------------- SRAM leaves
# Each regfile clock pin gets a leaf buffer of its own, on the net above the
# leaf of the nearest scan flop, placed outside its pin edge.
set flop_clocks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL" && [driver_of [$pin getNet]] ne "NULL"} {
      lappend flop_clocks [list $pin {*}[pin_center $pin]]
    }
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
  set leaf_buffer [[driver_of [$nearest getNet]] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent_net

  set macro_box [[$pin getInst] getBBox]
  set outside [expr {round(2.0 * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $outside}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $outside}]
  }
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [sta_pin $pin] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  incr index
}

# ---------------------------------------------------------------- constraints
read_constraints_after_tree
estimate_parasitics -placement

# ---------------------------------------------------------------- group 0 delay
# The partitions' registers sit BANK_CLOCK_LATENCY_SS behind their clk pins,
# which the chains reach about as early as the group 0 tree reaches the
# top's registers. Buffers between the group 0 multiplexer and its tree
# delay the top's registers until their mean arrival at SS lies that far
# behind the mean of the partition pins.
set delay_buffer BUFx2_ASAP7_75t_L

proc pin_mean_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc group0_lag {scene bank_latency} {
  set banks [get_pins u_bank*/clk]
  set sum 0.0
  foreach pin $banks {
    set sum [expr {$sum + [pin_mean_arrival $pin $scene]}]
  }
  set bank_mean [expr {$sum / [llength $banks] + $bank_latency}]
  return [expr {$bank_mean - [mean_clock_arrival clk $scene]}]
}

lassign [pin_center [driver_of $group0_net]] mux_x mux_y
set delay_count 0
set lag [group0_lag ss $::env(BANK_CLOCK_LATENCY_SS)]
set step 0.0
while {$lag > $step / 2 && $delay_count < 24} {
  set loads [lmap iterm [$group0_net getITerms] {
    if {[$iterm isInputSignal]} { sta_pin $iterm } else { continue }
  }]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name clkbuf_group0_delay_$delay_count -net_name clknet_group0_delay_$delay_count
  incr delay_count
  estimate_parasitics -placement
  set previous $lag
  set lag [group0_lag ss $::env(BANK_CLOCK_LATENCY_SS)]
  set step [expr {$previous - $lag}]
}
puts [format "cts: group 0 delayed by %d buffers, partition registers %.1f ps after group 0 at SS, %.1f ps at FF" \
        $delay_count $lag [group0_lag ff $::env(BANK_CLOCK_LATENCY_FF)]]

read_constraints_after_tree

set_dont_touch [get_cells clkbuf_*_port*]
set_dont_touch [get_cells clkbuf_u_bank*]
set_dont_touch [get_cells clkbuf_group0_delay_*]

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
