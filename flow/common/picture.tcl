# ===========================================================================
# picture.tcl : layout picture of a placed DEF
# ===========================================================================

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(INPUT_DEF)

# The picture shows cells and macros. The supply straps would hide them, and
# display controls need the interactive window, so the straps are dropped
# from this session's copy of the design.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Microns a pixel
set resolution 0.1
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
save_image -resolution $resolution $env(OUTPUT_IMAGE)
