# ===========================================================================
# write_mode_sdc.tcl : one mode's constraints, written out whole
# ===========================================================================

# The mode's SDC sources the level's shared file and the sign-off helper
# procedures; the written file holds the resolved constraints alone, with
# the clocks propagated through the built tree, for a reader that has
# neither.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $env(INPUT_DB)

set clock_tree_built 1
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $env(OUTPUT_SDC).tmp
file rename -force $env(OUTPUT_SDC).tmp $env(OUTPUT_SDC)
