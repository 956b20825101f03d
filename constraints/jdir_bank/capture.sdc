# ============================================================================
# capture.sdc : directory bank, capture mode
# ============================================================================

set mode capture
source [file join [file dirname [info script]] jdir_bank.sdc]
