# ===========================================================================
# write_final.tcl : final DEF and netlist
# ===========================================================================

write_def $env(OUTPUT_DEF).tmp
file rename -force $env(OUTPUT_DEF).tmp $env(OUTPUT_DEF)

# Fillers and decaps have no signal pins and stay out of the netlist
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isFiller] || [string match DECAP* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $env(OUTPUT_NETLIST).tmp
file rename -force $env(OUTPUT_NETLIST).tmp $env(OUTPUT_NETLIST)
