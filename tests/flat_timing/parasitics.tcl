# ===========================================================================
# parasitics.tcl : SPEF of one level from a database copy
# ===========================================================================

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach name {INPUT_DB OUTPUT_SPEF PARASITICS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(INPUT_DB)]} {
  fail "cannot read $::env(INPUT_DB)"
}

read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- parasitics
# A routed level is extracted with the rules of the flow's route and final
# stages. A placed level has no wires yet, so they are estimated from the
# placement with the platform's layer values and the clock on M5, as the
# placement stages time it.
switch -- $::env(PARASITICS) {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    write_spef $::env(OUTPUT_SPEF).tmp
  }
  estimated {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF).tmp
  }
  default {
    fail "PARASITICS is $::env(PARASITICS), not extracted or estimated"
  }
}

if {![file exists $::env(OUTPUT_SPEF).tmp] || [file size $::env(OUTPUT_SPEF).tmp] == 0} {
  fail "no parasitics were written for $::env(INPUT_DB)"
}
file rename -force $::env(OUTPUT_SPEF).tmp $::env(OUTPUT_SPEF)
