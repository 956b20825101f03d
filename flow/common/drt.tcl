# ===========================================================================
# drt.tcl : detailed route and extraction
# ===========================================================================

source $::env(FLOW_DIR)/common/corners.tcl
read_constraints_after_tree

# ---------------------------------------------------------------- route
# The time limit stops a route that does not converge. What is left shows in
# the report, and the final stage refuses it.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/$::env(STAGE_NUMBER)_drc.rpt \
  -droute_end_iter 64 \
  -droute_time_limit 5400 \
  -verbose 1

set ::route_figures(drc_violations) [drt::detailed_route_num_drvs]

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

source $::env(FLOW_DIR)/common/route_report.tcl
