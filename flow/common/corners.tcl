# ===========================================================================
# corners.tcl : slow and fast timing scenes
# ===========================================================================

# The driver reads the slow Liberty alone. The fast cells are read on top of
# it, and each scene takes its own files, so the slow delays stay as they were.
foreach lib $::env(FF_LIB_FILES) {
  if {$lib ni $::env(LIB_FILES)} {
    read_liberty $lib
  }
}
define_scene ss -liberty $::env(LIB_FILES)
define_scene ff -liberty $::env(FF_LIB_FILES)

# Wire values are set again, so that both scenes hold them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- clocks
# Port budgets count from the registers' mean clock arrival, which the SDC
# finds only once the tree stands, so every stage after the tree reads it
# again. That also resets the clock to ideal, so it is propagated again.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
