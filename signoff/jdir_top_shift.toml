# ============================================================================
# jdir_top_shift.toml : top-level IR drop in the random-fill shift run
# ============================================================================

include = "signoff/jdir_top.common.toml"

# The bench's clk runs at the shift period, because the power check holds
# the workload's clock to the mode's period. The window covers the run's
# shift cycles (4,486 to 14,485 ns of the testbench) and must move with
# them. Each partition counts at the power of its own shift run
# (signoff/jdir_bank_shift.toml), given here because sign-off's default for
# a hardened block is its whole run, which takes the functional workload.
# tests/check_partition_power.py holds the two equal.
[power]
mode     = "shift"
workload = "test=shift +period_ns=5.0"
from_ns  = 4800
to_ns    = 14200

[power.macro_mw]
fakeregfile_128x64 = 0.2
jdir_bank          = 17.75
