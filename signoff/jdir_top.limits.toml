# Jacobsite-DIR top level, limits from the specification

kind = "block"
kit  = "asap7"

# Planned ceiling: twice the top's own estimate of 31,000 cells
cells = 62000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power.
# The top's grid takes 1.9%, each partition 0.5%.
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "shift_*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.010, 0.150]

# Drive and load of every port, clocks and reset included
[[timing.port]]
name    = "*"
modes   = ["func", "shift", "capture"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets by interface, as shares of the timing clock's period
[[timing.port]]
name       = ["rx*", "tx*"]
modes      = ["func", "capture"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "pt_*"
modes      = ["func", "capture"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "tap_*"
modes      = ["func", "shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Sustained throughput of the full-rate lookup workload: each sub-bank takes
# one lookup a cycle, held to 95% over the steady window, at either accepted
# number of sub-banks a partition (8 a cycle for the block at 2, 4 at 1)
[[goal]]
figure = "lookups_per_kcycle_per_subbank"
value  = "bench_lookups_per_kcycle / bench_subbanks"
min    = 950

# Outline at RTL freeze: four partitions of at most 29,200 um2, the spine
# of the routed layout at the freeze (111.78 um) and the 4.32 um channel,
# on a die of about 1.6:1 (about 537 x 337 um)
[[goal]]
figure = "die_area_um2"
max    = 183000
