# ===========================================================================
# write_netlist.tcl : stitched gate netlist from the placed database
# ===========================================================================

read_db $env(INPUT_DB)
write_verilog $env(OUTPUT_NETLIST).tmp
file rename -force $env(OUTPUT_NETLIST).tmp $env(OUTPUT_NETLIST)
