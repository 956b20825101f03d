# ============================================================================
# jdir_bank.toml : directory bank sign-off configuration
# ============================================================================

include = "signoff/jdir_bank.common.toml"

# IR is judged at the full-rate lookup workload's power in func mode. The
# SRAMs draw fixed powers for IR, not their Liberty's.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64  = 4.0
