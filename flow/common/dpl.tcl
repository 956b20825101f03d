# ===========================================================================
# dpl.tcl : setup repair and detailed placement
# ===========================================================================

# Partial blockages steer global placement only. The legalizer takes them as
# hard and would fail on the taps under them, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
