# ============================================================================
# func.sdc : top level, func mode
# ============================================================================

set mode func
source [file join [file dirname [info script]] jdir_top.sdc]
