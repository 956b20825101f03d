# ============================================================================
# jdir_top.common.toml : top-level settings of both power runs
# ============================================================================

include = ["signoff/jdir_top.limits.toml", "signoff/jdir_top.power.toml"]
design  = "design.json"

# The top's timing audits run single-threaded over 85,000 cells and four
# partition views; the shift-mode audit of the clocks had not ended within
# the default time-out (run C6), so every tool gets three times as long.
patience = 3

# The partition's views, one Liberty file a corner, as make views writes them
[vars]
bank_views = "build/views/jdir_bank"

# The router's database is read through its DEF
[files]
synth = "build/jdir_top/1_synth.v"
def   = "build/jdir_top/final.def"
gds   = "build/jdir_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jdir_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdir_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/jdir_top/capture.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The banks' SRAMs, named at this level too
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "jdir_bank"
lef   = "$bank_views/jdir_bank.lef"
gds   = "$bank_views/jdir_bank.gds"
lib   = { slow = "$bank_views/jdir_bank.lib", typical = "$bank_views/jdir_bank_TT.lib", fast = "$bank_views/jdir_bank_FF.lib" }
model = ["rtl/bank/jdir_bank.sv"]

# ============================================================================
# Timing
# ============================================================================

# Budgets of the modes that the specification leaves open. In shift the
# functional ports are timed from the group 0 clock at their functional
# shares, and in func and capture the scan ports keep their shift share.
[[timing.port]]
name       = ["rx*", "tx*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "pt_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The tails of the chains of groups 1 to 4 are the banks' scan outputs.
[[timing.offset]]
name   = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
reason = "shift clocks of groups 1 to 4 are staggered after group 0 by design, at least 200 ps a group"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "coherence-domain reset pin, asynchronous, taken by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["sweep_done*", "u_config.ecc_corrected_seen*", "u_config.ecc_uncorrectable_seen*",
          "u_config.protocol_error_seen*"]
to     = ["u_test_register.u_sync_*"]
reason = "status flags captured into the tck test register through two-flop synchronizers"

[[crossing]]
scheme = "static"
from   = ["u_test_register.scan_en*", "u_test_register.test_mode*", "u_test_register.shift_select*"]
reason = "mode bits of the test register, changed only while clk and shift_clk are stopped low"

[[crossing]]
scheme = "other"
from   = ["tap_reset"]
reason = "test-logic reset, asserted with tck stopped and released in step with tck, timed as a tck input"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["g_lockup*"]
reason = "DLLx1 lockup latches at the head of each chain of groups 1 to 4, open while the group 0 clock is low"

[[allow]]
what   = "unread_input"
names  = ["rx*_flit[32]", "rx*_flit[33]", "rx*_flit[34]", "rx*_flit[35]",
          "rx*_flit[36]", "rx*_flit[37]", "rx*_flit[38]", "rx*_flit[39]", "rx*_flit[40]", "rx*_flit[41]"]
reason = "the ingress flit format defines no field in bits 41:32 (interface, ingress flit format), so no logic reads them"

# ============================================================================
# Scan
# ============================================================================

# scan_en is made by the test register, so the scan flops' enable pins are
# held instead of a port.
[[inserted]]
hold   = { "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and compared with their scan enable low"

# ============================================================================
# Power sources
# ============================================================================

# The bump plan is written by the power grid stage and committed
[[rebuilt]]
committed = "signoff/jdir_top.power.toml"
built     = "build/jdir_top/power_sources.toml"
