# ============================================================================
# shift.sdc : top level, shift mode
# ============================================================================

set mode shift
source [file join [file dirname [info script]] jdir_top.sdc]
