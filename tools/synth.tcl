# ===========================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ===========================================================================

set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries
# Macros go last, because the first file sets the time unit.
read_liberty {*}$env(LIB_FILES)

# Scan flops, clock gates and latches enter only through the RTL's wrappers
# or the scan stage, so plain flops come out as DFFHQNx*.
set_dont_use [concat $env(DONT_USE_CELLS) {
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICGx*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ---------------------------------------------------------------- registers
# Keep every register of the RTL by name, and in its own polarity, so the
# netlist stays provable against the RTL and every flop reaches a scan chain.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design $env(TOP)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# ---------------------------------------------------------------- build
synthesize -effort medium

write_netlist $env(NETLIST)

# ---------------------------------------------------------------- reports
report_results > $env(SYNTH_REPORT)
report_cell_usage >> $env(SYNTH_REPORT)
