.. ===========================================================================
.. top-floorplan.rst : spine height, channel and scan chains of the top
.. ===========================================================================

========================================
Run P2: top floorplan and scan chains
========================================

The spine was planned at about 80 um. It is set by the largest of three
needs, derived in the top's floorplan script: the pass-through pins on each
side edge (59.7 um), the horizontal tracks of the 1,088 bus nets and the
2 x 512 partition pins on 60% of the M4 and M6 tracks (96.5 um), and the
top's cells (54.9 um). With 75% of the tracks counted (a 78 um spine) global
routing overflowed on about 11,600 to 13,000 edges around the center, and at
60% on 2 edges or fewer, so the spine is 96.66 um and the die 496.80 x
336.42 um (1.48:1 against the planned 1.6:1).

The channel between the partitions of a row carries only the clock and
reset trunk and holds no cells, so it is 4.32 um: a 2.16 um lane and two
1.08 um halos.

The flit pins were first spread over the whole north edge, which left the
egress outputs at about -500 ps. Packed in chiplet order into the middle
252 um of the edge, beside the egress logic, they meet their budget. The
register files at a quarter and three quarters of the die width gave -54 ps
at placement, against -371 ps after global routing when they stood beside
the central strip.

The top's first synthesis gave 15,843 scan flops. Twelve chains of at most
1,100 flops hold 13,200, so the stitch stage stopped. The top now has 16
chains (DR-21 of the design review), and the block 64 scan ports.

The following table gives the result (run P2).

==========================  ===================
Figure                      P2
==========================  ===================
Cells after synthesis       64,843
Scan flops                  15,843 in 16 chains of 990 to 991
Worst setup after gpl       -37.4 ps
Worst setup after dpl       -40.2 ps, TNS -12.0 ns
Worst hold after dpl        +34.3 ps (ideal clocks)
Spine rows filled           27.2%
==========================  ===================

The worst paths run from the partitions' response and invalidation outputs
into the invalidation fan-out and egress logic, about 135 ps of wire and 22
logic levels. Unchecked: the partition views are estimates from the placed
partition without a clock tree.
