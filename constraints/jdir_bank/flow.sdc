# ============================================================================
# flow.sdc : directory bank, flow mode
# ============================================================================

set mode flow
source [file join [file dirname [info script]] jdir_bank.sdc]
