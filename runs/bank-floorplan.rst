.. ===========================================================================
.. bank-floorplan.rst : partition outline, SRAM columns and grid
.. ===========================================================================

====================================
Run P1: partition floorplan and grid
====================================

The partition's outline, SRAM columns and M5 strap pitch were chosen by
placement trials on one netlist each, run through detailed placement and a
global route (the trial tables are in the layout flow's description,
sections 7.5 and 7.6). This record gives the cause and the choice.

Columns set in from the side edges (trial E) left congestion at the SRAM
pin edges, 5% of the die over demand, and -38.1 ps after global routing.
With the columns flush against the side edges and their pins turned inward
(trial D) the same netlist had 2% over demand and +18.1 ps. The area growth
from synthesis to the final layout was measured at 17.5% to detailed
placement and 1.4% more for a trial clock tree and hold repair, so the
outline is sized with a growth factor of 1.24 (trial G), which leaves room
for repair after routing and should end near the 63% target.

Halving the M5 strap pitch halved the estimated drop (trial D against C).
At 1.35 um (trial L) the worst estimated drop is 0.92% on VDD and 1.00% on
VSS, against the partition's share of 0.6%. A denser M6 did not lower it.
This stays open.

The following table gives the result of the chosen floorplan (run P1).

=========================  ================
Figure                     P1
=========================  ================
Outline                    244.08 x 117.72 um
Cells after synthesis      61,154
Cells after placement      68,777
Worst setup after gpl      +54.7 ps
Worst setup after dpl      +41.6 ps
Worst hold after dpl       +18.4 ps (ideal clocks)
Utilization after dpl      61.1%
Scan chains                12 of 904 to 905 flops
=========================  ================

Unchecked: the drop was estimated by the flow, not by the sign-off command,
and at typical-corner power with a uniform toggle rate.
