.. ===========================================================================
.. top-rtl-timing.rst : top-level RTL path fixes
.. ===========================================================================

==================================
Run S2: top-level RTL long paths
==================================

The top's first RTL missed 0.909 ns in synthesis at SS by about 160 ps
(ideal clocks, medium effort). The worst path ran from an ingress queue
through the destination pick and the crossbar arbitration into the spine
request register, and the next ones from the invalidation fan-out into the
egress register and through the outstanding table's allocation count.

Each ingress port now picks its crossbar offer a cycle ahead, as a pointer to
the queue entry, so stage 3 holds only the arbitration and the data
multiplexer. Buffer heads keep their arbitration bits in registers, and the
acknowledgment counts and credit counters are prepared ahead of the late
selects. A side-by-side simulation of the old and new RTL on random traffic
without configuration packets matched cycle for cycle (seven seeds, 20,000
cycles each). With configuration packets, replies leave a few cycles later
or in another order, which the interface allows.

The following table gives the result.

=====================  ===========  ===========
Figure                 Before       After (S2)
=====================  ===========  ===========
Worst slack, medium    -158.5 ps    -52.2 ps
Worst slack, high      -238.3 ps    -70.3 ps
Cells                  61,660       65,044
Registers              15,511       15,911
=====================  ===========  ===========

The paths left are the ECC event counters, the ingress offer pick and the
buffer head copies. Placement repair brought the top to -40.2 ps (run P2).
