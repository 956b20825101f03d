# ===========================================================================
# stage.tcl : load design, run one stage, save checkpoint
# ===========================================================================

set stage $env(STAGE)

# ---------------------------------------------------------------- views
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
if {$stage eq "floorplan"} {
  read_verilog $env(NETLIST)
  link_design $env(TOP)
} else {
  read_db $env(INPUT_DB)
}

set_dont_use $env(DONT_USE_CELLS)

read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is far above M5's own 19, on
# which the tree is routed.
set_wire_rc -clock -layer M5

# The floorplan makes the tracks that the routing layers need, so that stage
# sets them after its script.
proc set_layers {} {
  set top $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top -clock M4-$top
}
if {$stage ne "floorplan"} {
  set_layers
}

# ---------------------------------------------------------------- tool settings
# Commands of the layout tool's own come from its make include.
if {$stage ne "floorplan" && [info exists env(LAYOUT_SETTINGS)] && $env(LAYOUT_SETTINGS) ne ""} {
  eval $env(LAYOUT_SETTINGS)
}

# ---------------------------------------------------------------- stage
source $env(STAGE_SCRIPT)

if {$stage eq "floorplan"} {
  set_layers
}

# ---------------------------------------------------------------- checkpoint
if {[info exists env(OUTPUT_DB)]} {
  write_db $env(OUTPUT_DB).tmp
  file rename -force $env(OUTPUT_DB).tmp $env(OUTPUT_DB)
}

if {$stage in {gpl stitch dpl}} {
  source $env(FLOW_DIR)/common/report.tcl
}
