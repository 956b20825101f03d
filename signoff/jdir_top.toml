# ============================================================================
# jdir_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/jdir_top.common.toml"

# IR is judged at the full-rate lookup workload's power in func mode. The
# register files draw the specification's fixed power. Each partition counts
# at the power of its own whole sign-off run, which takes the same workload,
# since its grid is fed through the top's.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeregfile_128x64 = 3.0
