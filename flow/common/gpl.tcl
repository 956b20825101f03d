# ===========================================================================
# gpl.tcl : timing-driven global placement and repair
# ===========================================================================

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design
repair_timing -setup
source $::env(FLOW_DIR)/common/port_buffers.tcl
if {[restore_port_buffers] > 0} {
  repair_timing -setup -skip_buffer_removal
}
