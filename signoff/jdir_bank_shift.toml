# ============================================================================
# jdir_bank_shift.toml : directory bank IR drop in the random-fill shift run
# ============================================================================

include = "signoff/jdir_bank.common.toml"

# The bench's clk runs at the shift period, because the power check holds
# the workload's clock to the mode's period. The window covers the run's
# shift cycles (4,486 to 14,485 ns of the testbench) and must move with them.
[power]
mode     = "shift"
workload = "test=shift +period_ns=5.0"
from_ns  = 4800
to_ns    = 14200

[power.macro_mw]
fakeram_256x128 = 0.2
fakeram_256x64  = 0.2
