# ===========================================================================
# write_def.tcl : placed DEF for early sign-off and pictures
# ===========================================================================

write_def $env(OUTPUT_DEF).tmp
file rename -force $env(OUTPUT_DEF).tmp $env(OUTPUT_DEF)
