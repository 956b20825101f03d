.. ===========================================================================
.. top-timing.rst : partition output budget and the top's placed slack
.. ===========================================================================

===========================================
Run P4: partition output budget for the top
===========================================

After the partition's victim fixes, the top's placed slack fell from -40.2 ps
to -70.8 ps (TNS -38.8 ns). The worst path ran from ``u_bank0/inv_valid[0]``
into the invalidation fan-out's buffer control:

=====================================================  =========
Part of the path                                       Delay (ps)
=====================================================  =========
Partition clock to ``inv_valid`` (placed view)         225.6
Five BUFx12f repeaters along the spine                 182.0
Fan-out and egress control, 18 logic levels            509.3
Setup and uncertainty                                  62.9
=====================================================  =========

The partition was allowed to spend 40% of the period (364 ps) on its
outputs, and did, while the top's side needs about 75%. The partition's
output budget was tightened to 20% of the period (80% outside). The
partition then still placed with +2.0 ps (run P3), and the top with 0.0 ps
and no negative endpoint (run P4).

=================  ===========  ===========
Figure             Before       After
=================  ===========  ===========
Partition WNS      +47.2 ps     +2.0 ps
Top WNS            -70.8 ps     0.0 ps
Top TNS            -38.8 ns     0
=================  ===========  ===========

The partition's margin is now small, and routing left +3.3 ps (run R1).
Unchecked: the partition views are still written from the placed partition.
