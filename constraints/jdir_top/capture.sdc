# ============================================================================
# capture.sdc : top level, capture mode
# ============================================================================

set mode capture
source [file join [file dirname [info script]] jdir_top.sdc]
