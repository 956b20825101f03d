# ===========================================================================
# final.tcl : fill cells and final layout checks
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl

# ---------------------------------------------------------------- fill
# Fillers carry only the supply rails, so they go in after routing. Decap
# cells are left out, because their metal could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose
source $::env(FLOW_DIR)/common/check_supply.tcl

set antennas [check_antennas]

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_drc.rpt
set violations [drt::detailed_route_num_drvs]

set ::route_figures(drc_violations) $violations
set ::route_figures(antenna_violations) $antennas

# The port budgets count from a register chosen by its clock arrival, so
# the constraints are read once the wires are extracted, as sign-off reads
# them. Read before extraction, they took another register at the top, and
# the report showed setup 2.1 ps worse than the routing stage's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_constraints_after_tree
source $::env(FLOW_DIR)/common/route_report.tcl

if {$violations > 0 || $antennas > 0} {
  error "final: $violations routing violations and $antennas antenna violations left"
}
