# ===========================================================================
# abstract.tcl : partition LEF and timing views for the top
# ===========================================================================

# One session writes one corner's view. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
# The script loads the design itself rather than through stage.tcl, because
# it reads the corner's Liberty and must read the SDC without its driving
# cells.
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]

# ---------------------------------------------------------------- views
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# The cell libraries are named by corner. The macros' views are typical only
# and serve every corner.
foreach lib $env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

read_db $env(INPUT_DB)

# ---------------------------------------------------------------- constraints
# The model takes the clock port's driving cell into every arc, and the top
# then counts its own driver as well. set_drive cannot take a driving cell
# off (STA-9740), so the SDC is read with set_driving_cell turned off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The clock runs through the partition's own tree, so the clock-to-output
# and the input checks carry its insertion delay.
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# ---------------------------------------------------------------- timing view
write_timing_model -library_name $env(TOP)_$corner -cell_name $env(TOP) $env(OUTPUT_LIB)

# ---------------------------------------------------------------- layout view
# Every layer that the partition uses is blocked over its whole area, so the
# top keeps only the layers above for wires across it.
if {[info exists env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(OUTPUT_LEF)
}
