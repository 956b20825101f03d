# ============================================================================
# shift.sdc : directory bank, shift mode
# ============================================================================

set mode shift
source [file join [file dirname [info script]] jdir_bank.sdc]
