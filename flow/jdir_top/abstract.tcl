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
read_sdc $env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Before the clock tree is built, one net joins the clock pin to every
# register. Its slew entered every clock-to-output arc of the placed
# partition (440 ps late for about 140 ps), so such a checkpoint is given
# the slew that a built tree keeps at its leaves.
set leaf_slew 40
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $source]]]
    if {[llength [$net getITerms]] > 100} {
      set_clock_transition $leaf_slew $clock
    }
  }
}

estimate_parasitics -placement

# ---------------------------------------------------------------- timing view
write_timing_model -library_name $env(TOP)_$corner -cell_name $env(TOP) $env(OUTPUT_LIB)

# ---------------------------------------------------------------- layout view
# Every layer that the partition uses is blocked over its whole area, so the
# top keeps only the layers above for wires across it.
if {[info exists env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(OUTPUT_LEF)
}
