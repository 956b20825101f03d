# Jacobsite-DIR directory bank (partition), limits from the specification

kind = "block"
kit  = "asap7"

# Planned ceiling: twice the partition's own estimate of 70,000 cells
cells = 140000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power.
# The partition's share is 0.5%, the top's grid takes 1.9%.
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks by mode: the partition's single clock pin carries clk in func and
# capture and the staggered shift clock in shift.
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

# Outline at RTL freeze: the routed partition of 29,150.7 um2 at 61.9%
# utilization against the 63% target. Reshaping keeps the area.
[[goal]]
figure = "die_area_um2"
max    = 29200
