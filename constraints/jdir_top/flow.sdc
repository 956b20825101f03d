# ============================================================================
# flow.sdc : top level, flow mode
# ============================================================================

set mode flow
source [file join [file dirname [info script]] jdir_top.sdc]
