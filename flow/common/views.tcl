# ===========================================================================
# views.tcl : a level's timing view, parasitics and layout abstract
# ===========================================================================

# One session writes one corner's view. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the
# level above. The script loads the design itself rather than through
# stage.tcl, because it reads the corner's Liberty (CORNER_LIBS, the cells'
# and each macro's view at that corner) and must read the SDC without its
# driving cells.
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]

# ---------------------------------------------------------------- views
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

foreach lib $env(CORNER_LIBS) {
  read_liberty $lib
}

read_db $env(INPUT_DB)

# ---------------------------------------------------------------- constraints
# The model takes the clock port's driving cell into every arc, and the
# level above then counts its own driver as well. set_drive cannot take a
# driving cell off (STA-9740), so the SDC is read with set_driving_cell
# turned off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The clock runs through the level's own tree, so the clock-to-output and
# the input checks carry its insertion delay.
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values; each is written beside its corner's view.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
if {[info exists env(OUTPUT_SPEF)]} {
  write_spef $env(OUTPUT_SPEF).tmp
  file rename -force $env(OUTPUT_SPEF).tmp $env(OUTPUT_SPEF)
}

# ---------------------------------------------------------------- timing view
write_timing_model -library_name $env(TOP)_$corner -cell_name $env(TOP) $env(OUTPUT_LIB)

# ---------------------------------------------------------------- layout view
# Every layer that the level uses is blocked over its whole area, so the
# level above keeps only the layers above for wires across it.
if {[info exists env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(OUTPUT_LEF)
}
