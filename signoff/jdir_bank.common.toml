# ============================================================================
# jdir_bank.common.toml : directory bank settings of both power runs
# ============================================================================

include = "signoff/jdir_bank.limits.toml"
design  = "designs/jdir_bank.json"

# The router's database is read through its DEF
[files]
synth = "build/jdir_bank/1_synth.v"
def   = "build/jdir_bank/final.def"
gds   = "build/jdir_bank/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jdir_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdir_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/jdir_bank/capture.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Only the testbench's copy of the top reads the register file
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# Shares of the clock period, from the partition's place beside the spine.
# Inputs arrive from the top's spine register by 35% of the period, outputs
# leave their pin by 20% of the period and so leave 80% to the top.
[[timing.port]]
name    = "*"
modes   = ["func", "shift", "capture"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = ["req_valid", "req_data", "rsp_credit", "inv_credit", "cmp_release",
             "cfg_inject_valid", "cfg_inject", "rst_n", "bank_id", "scan_en", "test_mode"]
modes     = ["func", "shift", "capture"]
input_pct = [0, 35]

[[timing.port]]
name       = ["req_credit", "rsp_valid", "rsp_data", "inv_valid", "inv_data",
              "cfg_sweep_done", "cfg_ecc_corrected", "cfg_ecc_uncorrectable"]
modes      = ["func", "shift", "capture"]
output_pct = [0, 80]

# The scan input follows a lockup latch in the top that opens half a period
# after the group 0 edge.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func", "shift", "capture"]
input_pct  = [0, 60]
output_pct = [0, 40]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and compared with scan_en low"
