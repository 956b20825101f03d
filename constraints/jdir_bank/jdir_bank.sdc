# ============================================================================
# jdir_bank.sdc : directory bank constraints for every mode
# ============================================================================

# The mode file that sources this one sets mode to func, shift, capture or
# flow. Times are in ps and loads in fF.
if {$mode ni {func shift capture flow}} {
  error "jdir_bank.sdc: unknown mode '$mode'"
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

# The single clock pin carries clk in func and capture and the group's
# staggered shift clock in shift. The flow mode times the functional period
# with the larger hold uncertainty of the two, so that repair covers shift
# hold as well.
#               period  setup  hold
set clock_table {
  func          {909     27     8}
  capture       {909     27     8}
  shift         {5000    150    10}
  flow          {909     27     10}
}
lassign [dict get $clock_table $mode] period setup hold

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup [get_clocks clk]
set_clock_uncertainty -hold  $hold  [get_clocks clk]

# ============================================================================
# Mode controls
# ============================================================================

# Both controls change only while the clock is stopped, so each sign-off mode
# holds them at its values. The flow mode leaves them free so that repair sees
# shift hold behind the clock gates.
if {$mode eq "func"} {
  # scan_en is low in functional mode and changes only with the clock stopped
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in functional mode and changes only with the clock stopped
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan_en is high for the whole shift, so every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high for the whole test and changes only with the clock stopped
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # scan_en is low in capture, so the flops take functional data
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is high for the whole test and changes only with the clock stopped
  set_case_analysis 1 [get_ports test_mode]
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

# The SRAM views are typical only, so their delays carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Port budgets
# ============================================================================

# Budgets are shares of the clock period, counted from the mean clock arrival
# at the registers. "Outside" is the delay set here, "inside" what is left to
# the partition.
#
#   Ports                                     Delay    Outside  Inside  Min
#   req_valid, req_data, rsp_credit,          input    35%      65%     0
#     inv_credit, cmp_release, cfg_inject*
#   rst_n, bank_id, scan_en, test_mode        input    35%      65%     0
#   req_credit, rsp_valid, rsp_data,          output   80%      20%     0
#     inv_valid, inv_data, cfg_sweep_done,
#     cfg_ecc_*
#   scan_in                                   input    60%      40%     0
#   scan_out                                  output   40%      60%     0
#
# A functional input is launched by the top's spine register and must reach
# the partition pin by 35% of the period. A functional output is registered
# inside the partition and must leave its pin by 20% of the period, which
# leaves 80% to the top for the wire along the spine (about 20%) and the
# egress and fan-out logic in front of its next register (about 55%). At
# 40% the top missed by 71 ps on inv_valid into the fan-out buffers. The scan input comes from a lockup latch in the top
# that opens on the falling edge of the group 0 clock, so it changes near 50%
# of the period and is given 60%.
set outside [at_mean_arrival clk]

set functional_inputs [get_ports {req_valid* req_data* rsp_credit* inv_credit*
                                  cmp_release* cfg_inject_valid cfg_inject*}]
set control_inputs    [get_ports {rst_n bank_id* scan_en test_mode}]
set functional_outputs [get_ports {req_credit* rsp_valid* rsp_data* inv_valid*
                                   inv_data* cfg_sweep_done cfg_ecc_*}]

set_input_delay  {*}$outside -max [expr {0.35 * $period}] $functional_inputs
set_input_delay  {*}$outside -min 0                       $functional_inputs
set_input_delay  {*}$outside -max [expr {0.35 * $period}] $control_inputs
set_input_delay  {*}$outside -min 0                       $control_inputs
set_output_delay {*}$outside -max [expr {0.80 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0                       $functional_outputs

set_input_delay  {*}$outside -max [expr {0.60 * $period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                       [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                       [get_ports scan_out*]
