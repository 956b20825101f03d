# ============================================================================
# func.sdc : directory bank, func mode
# ============================================================================

set mode func
source [file join [file dirname [info script]] jdir_bank.sdc]
