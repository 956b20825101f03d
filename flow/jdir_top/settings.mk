# ===========================================================================
# settings.mk : jdir_top level settings
# ===========================================================================

# ---------------------------------------------------------------- design
# The bank's SRAM wrappers stay out: the partition enters as a hardened block.
RTL_FILES := rtl/common/jdir_pkg.sv \
             $(filter-out %/jdir_pkg.sv %/jdir_sram_line.sv %/jdir_sram_region.sv, \
                          $(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/top/*.sv))
MACROS    := fakeregfile_128x64 jdir_bank

# ---------------------------------------------------------------- floorplan
MAX_ROUTING_LAYER := M7

# ---------------------------------------------------------------- scan
# Chains 16 to 63 belong to the partitions and are not stitched here. The
# test register keeps its asynchronous-reset flops out of scan.
SCAN_CHAINS  := 16
SCAN_MAX     := 1100
SCAN_EXCLUDE := *u_test_register*

# ---------------------------------------------------------------- placement
# The partitions take about 70% of the top's core, and the spine's rows are
# filled to about a quarter, so the top's bound is the placement density.
TARGET_UTILIZATION := 0.85

# The spine's rows end up about a quarter full. A looser target spreads the
# egress logic away from the center and lengthens the partitions' response
# paths: WNS after placement was -66 ps at 0.75 and -38 ps at 0.85.
PLACE_DENSITY := 0.85

# ---------------------------------------------------------------- clock tree
# Mean clock arrival at the partition's registers behind its clk pin, in ps,
# read on the routed partition's extracted wires (mean of early and late, as
# the port budgets take it). The cts stage delays group 0 to match it at SS.
# Measure both again whenever the partition is routed anew.
BANK_CLOCK_LATENCY_SS := 200.5
BANK_CLOCK_LATENCY_FF := 120.7

# ---------------------------------------------------------------- repair
# Repair on its own buffered 20,928 nets over and into the partitions
# against crosstalk, which no limit of the specification asks for. Those
# 22,472 buffers crowded the spine's center (11,415 tracks of overflow
# after global routing, against 8,239 without them).
CROSSTALK_REPAIR := 0

# ---------------------------------------------------------------- routing
# The spine's horizontal wires have M2, M4 and M6 only. With 25% of every
# layer in reserve, global routing left 577 tracks of overflow in 528 gcells
# around the center, one or two tracks each, most of them on M4 and M6.
ROUTE_RESERVE := M2-M7 0.25 M4 0.20 M6 0.20

# Setup repair at global route aims 20 ps over the limit, as in the
# partition. The top of runs G1 to G3 was built with this value, which then
# reached the stage from the partition's settings through the environment.
ROUTE_SETUP_MARGIN := 20

# Hold repair at global route aims 10 ps over the uncertainty. With 5 ps the
# scan inputs into the lockup latches missed hold by up to 10.2 ps at FF on
# the extracted wires.
HOLD_MARGIN := 10

# The ECO after detailed routing repairs setup to 12 ps at SS. Sign-off's
# extraction reads the long port wires over the north partitions up to
# 10.1 ps slower than the router's (drt.tcl); with the former 2 ps, layout
# R6 missed setup in sign-off by 2.4 ps on tx2_credit (run C39).
ECO_SETUP_MARGIN := 12

# The ECO repairs hold at FF to 6 ps wherever it is short of that. Flat
# timing reads the ports' hold through the partitions' netlists lower than
# the top alone: on the top of run G1, repaired only where hold missed, it
# read -0.7 ps at FF in shift from rx4_flit[3], where the top had +0.7 ps.
ECO_HOLD_MARGIN := 6

# ---------------------------------------------------------------- lockup latches
# Each lockup latch of a partition chain goes this many um off the
# partition's edge in front of the scan input pin that it drives (dpl.tcl).
# Where global placement left them, 80 to 110 um below the north partitions'
# pins, flat timing missed hold by 0.2 ps at FF in shift mode (run F7); with
# 3 um it passed by 3.1 ps (trial T11).
LOCKUP_GAP := 3
