# ============================================================================
# jdir_top.sdc : top-level constraints for every mode
# ============================================================================

# The mode file that sources this one sets mode to func, shift, capture or
# flow. Times are in ps and loads in fF. Names are those of the flat netlist,
# in which each bank is a hardened block with its own pins.
if {$mode ni {func shift capture flow}} {
  error "jdir_top.sdc: unknown mode '$mode'"
}

source /opt/signoff/sdc.tcl

set clk_period   909
set shift_period 5000
set tck_period   20000

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- clk
if {$mode in {func capture flow}} {
  create_clock -name clk -period $clk_period [get_ports clk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
  set_clock_uncertainty -hold  8  [get_clocks clk]
}

# ---------------------------------------------------------------- shift_clk
# The lockup latches at the heads of groups 1 to 4 open on the falling edge
# of shift_g0, so the shift hold of group 4's first flops rests on the high
# time of shift_clk. It is timed at the least high time that the chip may
# give, 2.4 ns at the pin, and not at half the period.
set shift_high 2400

if {$mode in {shift flow}} {
  create_clock -name shift_clk -period $shift_period -waveform [list 0 $shift_high] [get_ports shift_clk]
  set_clock_uncertainty -setup 150 [get_clocks shift_clk]
  set_clock_uncertainty -hold  10  [get_clocks shift_clk]
}

# Each group's shift clock is named at its multiplexer output, so that the
# stagger chain counts in its latency and paths between groups can be told
# apart. Group 0 is the top, groups 1 to 4 are u_bank0 to u_bank3. The flow
# mode leaves them out because the tree builder stops on two generated clocks
# at one multiplexer (CTS-0114).
if {$mode eq "shift"} {
  foreach group {0 1 2 3 4} {
    set mux_output [get_pins [format {u_clock_control.g_group[%d].u_mux.u_mux/Y} $group]]
    # group clock behind its multiplexer and stagger tap
    create_generated_clock -name shift_g$group -combinational \
      -source [get_ports shift_clk] $mux_output
  }
  set_clock_uncertainty -setup 150 [get_clocks shift_g*]
  set_clock_uncertainty -hold  10  [get_clocks shift_g*]
}

# ---------------------------------------------------------------- tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 150 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks tck]

# ============================================================================
# Mode controls
# ============================================================================

# The update stage of the test register sets the mode, and a mode changes
# only while clk and shift_clk are stopped low. Each sign-off mode therefore
# holds the three update flops at its values. The flops keep their value in
# true polarity and drive it from QN, so QN is held at the inverse.
#                 scan_en  test_mode  shift_select
set mode_table {
  func            {0        0          0}
  capture         {0        1          0}
  shift           {1        1          1}
}
if {$mode ne "flow"} {
  foreach name {scan_en test_mode shift_select} value [dict get $mode_table $mode] {
    set update_flop [get_cells -filter "ref_name =~ DFFASRHQN*" u_test_register.${name}*]
    # mode bit held for the whole mode, changed only with the clocks stopped
    set_case_analysis [expr {!$value}] [get_pins -of_objects $update_flop -filter "direction == output"]
  }
}

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file's views are typical only, so its delays carry 10% each
# way. The banks' SRAMs are inside their own views.
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Port budgets
# ============================================================================

# Functional ports are timed from clk, or in shift from the group 0 clock
# that clocks their registers there. Budgets count from the mean clock
# arrival at the registers.
if {$mode eq "shift"} {
  set port_clock  shift_g0
  set port_period $shift_period
} else {
  set port_clock  clk
  set port_period $clk_period
}
set outside [at_mean_arrival $port_clock]

# ---------------------------------------------------------------- flit channels
set flit_inputs  [get_ports {rx*_flit* rx*_valid tx*_credit}]
set flit_outputs [get_ports {tx*_flit* tx*_valid rx*_credit*}]

set_input_delay  {*}$outside -max [expr {0.45 * $port_period}] $flit_inputs
set_input_delay  {*}$outside -min 0                            $flit_inputs
set_output_delay {*}$outside -max [expr {0.45 * $port_period}] $flit_outputs
set_output_delay {*}$outside -min 0                            $flit_outputs

# ---------------------------------------------------------------- pass-through bus
set_input_delay  {*}$outside -max [expr {0.50 * $port_period}] [get_ports pt_in*]
set_input_delay  {*}$outside -min 0                            [get_ports pt_in*]
set_output_delay {*}$outside -max [expr {0.50 * $port_period}] [get_ports pt_out*]
set_output_delay {*}$outside -min 0                            [get_ports pt_out*]

# ---------------------------------------------------------------- test register
# tap_reset is asserted with tck stopped, and its release is timed like the
# other test register inputs because it is released in step with tck.
set tap_outside [at_mean_arrival tck]
set tap_inputs  [get_ports {tap_tdi tap_capture tap_shift tap_update tap_select tap_reset}]

set_input_delay  {*}$tap_outside -max [expr {0.40 * $tck_period}] $tap_inputs
set_input_delay  {*}$tap_outside -min 0                           $tap_inputs
set_output_delay {*}$tap_outside -max [expr {0.40 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0                           [get_ports tap_tdo]

# ---------------------------------------------------------------- scan
# Scan ports are timed from the group 0 clock in shift. In the other modes
# they keep the same share of the clk period.
set_input_delay  {*}$outside -max [expr {0.40 * $port_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                            [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $port_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                            [get_ports scan_out*]

# ============================================================================
# Reset
# ============================================================================

# rst_n is asynchronous and enters a two-stage synchronizer on clk, so it is
# bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n is asynchronous, its synchronizer takes care of hold
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings between clk and tck
# ============================================================================

# Status flags reach tck through jdir_sync synchronizers, so each crossing is
# bounded to one clk period with no hold check. In shift the flags come from
# every group clock.
if {$mode eq "shift"} {
  set core_clocks [get_clocks shift_g*]
} elseif {$mode eq "flow"} {
  set core_clocks [get_clocks {clk shift_clk}]
} else {
  set core_clocks [get_clocks clk]
}
# status flags into the tck synchronizers, bounded to one clk period
set_max_delay -ignore_clock_latency $clk_period -from $core_clocks -to [get_clocks tck]
# status flags into the tck synchronizers, no hold check across clocks
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# In the flow mode the update stage is free, so its outputs cross from tck
# into the core clocks. They are static, and the bound only gives the scan
# enable and mode nets a buffer tree.
if {$mode eq "flow"} {
  # static mode bits into the core clocks, bounded to one clk period
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $core_clocks
  # static mode bits into the core clocks, no hold check across clocks
  set_false_path -hold -from [get_clocks tck] -to $core_clocks
}

# ============================================================================
# Paths between stagger groups
# ============================================================================

# In shift every scan flop takes its scan input, so functional data between
# stagger groups is never captured, and its hold (about 1 ns at FF for group
# 4) would otherwise be repaired into the functional paths. These paths run
# through the functional pins of the banks. Every register that they reach is
# a scan flop (tests/check_crossgroup.tcl). Paths inside a group stay timed.
set bank_inputs  [get_pins {u_bank*/req_valid* u_bank*/req_data* u_bank*/rsp_credit*
                            u_bank*/inv_credit* u_bank*/cmp_release* u_bank*/cfg_inject*
                            u_bank*/rst_n}]
set bank_outputs [get_pins {u_bank*/req_credit* u_bank*/rsp_valid* u_bank*/rsp_data*
                            u_bank*/inv_valid* u_bank*/inv_data* u_bank*/cfg_sweep_done
                            u_bank*/cfg_ecc_*}]
if {$mode eq "shift"} {
  # functional data from group 0 into a bank is not captured while shifting
  set_false_path -from [get_clocks shift_g0] -to $bank_inputs
  # functional data from a bank into group 0 is not captured while shifting
  set_false_path -through $bank_outputs -to [get_clocks shift_g0]
} elseif {$mode eq "flow"} {
  # functional data from group 0 into a bank is not captured while shifting
  set_false_path -from [get_clocks shift_clk] -to $bank_inputs
  # functional data from a bank into group 0 is not captured while shifting
  set_false_path -from [get_clocks shift_clk] -through $bank_outputs -to [get_clocks shift_clk]
}

# The flow mode carries clk and shift_clk through the same multiplexers,
# which pass only one of them at a time.
if {$mode eq "flow"} {
  # clock multiplexers pass one of clk and shift_clk, never both
  set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks shift_clk]
}
