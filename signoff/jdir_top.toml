# ============================================================================
# jdir_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/jdir_top.common.toml"

# IR is judged at the full-rate lookup workload's power in func mode. The
# register files draw the specification's fixed power. Each partition counts
# at its own sign-off power in the same workload (run C3), since its grid
# is fed through the top's.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeregfile_128x64 = 3.0
jdir_bank          = 87.9
