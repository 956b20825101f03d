# ===========================================================================
# dpl.tcl : setup repair and detailed placement
# ===========================================================================

# Partial blockages steer global placement only. The legalizer takes them as
# hard and would fail on the taps under them, so they go now. Hard
# blockages (a density of 0) stay.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup
source $::env(FLOW_DIR)/common/port_buffers.tcl
if {[restore_port_buffers] > 0} {
  repair_timing -setup -skip_buffer_removal
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers of repair and of the scan ports join the grid here
global_connect

source $env(FLOW_DIR)/common/check_supply.tcl
