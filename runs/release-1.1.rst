.. ===========================================================================
.. release-1.1.rst : acknowledgments, crossbar match, shift high time
.. ===========================================================================

========================================================================
Runs R13 to R15, B8, B9, M10, M11, W1, C53 to C56, G5, T32 and K13
========================================================================

1 Faults
========

Three faults of release 1.0 were mended in one new layout of the top. The
partition's RTL and constraints did not change, and its layout is that of
release 1.0.

- The outstanding table stopped taking the acknowledgments of a half while
  its four completed grants could overflow, and that queue drains only into
  the egress ports. A chiplet that keeps an ``INVALIDATE`` in its only
  buffer entry until its ``ACK`` has left then hangs the block: the
  testbench's crossing writes left 27 requests unanswered. Commit 32b4d35
  takes every acknowledgment and lets a grant that finds the queue full
  wait in its entry (specification, section 4.4).
- At 1 sub-bank a partition each ingress port chose its next destination
  apart from the others, so a sub-bank went without an offer in about one
  cycle in ten, and the full-rate workload reached 864 to 879 lookups per
  1,000 cycles a sub-bank (section 3). Commit d79438a matches
  ports to destinations in the crossbar a cycle ahead (section 4.5).
- The head latches of groups 1 to 4 open on the falling edge of the group 0
  shift clock, and the shift constraints placed that edge at half the
  period, which nothing stated. Commit d1814fd times it at the least
  ``shift_clk`` high time that the block allows, 2.4 ns at the pin.

A cycle model of the port queues and the crossbar, written in Python for
this choice and not kept in the project, took eight ports with queues of
eight and the workload's two requests to each of four sub-banks. It gave
884 to 895 lookups per 1,000 cycles a sub-bank for the previous choice,
close to the testbench's figure, 889 to 908 for one round of request,
grant and accept, and 988 to 996 when each sub-bank first takes a turn
port and one round then matches the rest. The form built (section 2) has
no pointer state and the shortest path, and the testbench measures 971 to
975 (section 3).

2 Layouts R13 to R15
====================

Each top layout took about ten minutes at 8 threads from synthesis to GDS.
The partition was not laid out again.

======  ===================================================  ===========  ===========  =========
Layout  RTL                                                  WNS at grt   WNS routed   TNS routed
======  ===================================================  ===========  ===========  =========
R13     request, grant and accept; hash in stage 2           -104.8 ps    -82.1 ps     -15.6 ns
R14     hash in the ingress register stage                   -128.0 ps    -113.5 ps    -29.8 ns
R15     turn port, rotating grant, lowest accept             -60.8 ps     0.0 ps       0
======  ===================================================  ===========  ===========  =========

R13's worst path ran from an ingress flit register through the sub-bank
hash (about 200 ps of XOR), the port's next-destination flags, both
arbiters of the match and the head select into the next offer's slot
register, 920 ps of logic against 909 ps. R14 moved the hash ahead of the
ingress register, and the worst paths then ended at the grant pointers,
which moved only when the grant was accepted, and at the slot registers
through both arbiters. R15 dropped the pointers: each destination's grant
priority rotates with the turn, and a port takes its lowest granted
destination. Its router report met setup, with the lockup latches
borrowing, and hold at FF by 8.8 ps; global routing ended with 735 tracks
of overflow, against 1,729 on G4's top. Its final database is that of G5
and K13 byte for byte (md5 3ddee939).

3 Testbench and own checks
==========================

B8 is the testbench on the mended RTL with the two acknowledgment tests of
the ``credits`` run, which had failed on the previous RTL (12 credits later
than 64 cycles behind a withheld egress buffer, then 27 requests
unanswered); all 11 runs passed. M10, the top's mutants on B8's bench,
caught 29 of 30: the survivor inverted one bit of the readout pointer of
the outstanding table's half 0, which changes only the order in which
waiting grants leave. B9 adds a test of that order in two batches, with
the pointer carried from the first into the second, and M11 caught 30 of
30 (control 20 of 20). W1 is ``make check-workload-subbanks1``, the
workload at 1 sub-bank a partition on a copy of the package.

====  ==================================  ================================
Seed  Before (RTL of commit 87483fb)      After (commit d79438a)
====  ==================================  ================================
1     3,510 (877.5 a sub-bank)            3,898 (974.5)
2     3,456 (864.0)                       3,884 (971.0)
3     3,486 (871.5)                       3,895 (973.8)
4     3,515 (878.8)                       3,895 (973.8)
====  ==================================  ================================

The head-latch margin of group 4, timed at the 2.4 ns high time, is
92.7 ps at SS and 1,226.1 ps at FF on R15 (the clock check), against
178.4 ps at SS at half the period on G4's layout.

4 Partition power in the top's IR runs
======================================

The top's configurations had counted each partition at 87.9 mW in the
workload and 17.3 mW in the shift run, figures of the earlier die. C53 ran
the top's power check with the functional override removed: sign-off took
"each jdir_bank counts with the 88.26 mW of its own run", the partition's
whole run of the same layout. C54 is the partition's shift run, 17.757 mW.
C55 named that shift report as the partition's report in a trial
configuration; sign-off then counted the partition at its Liberty alone,
so the shift configuration keeps a figure of its own, 17.76 mW, which
``tests/check_partition_power.py`` holds to the partition's shift report
in ``make signoff``.

5 Run G5
========

G5 is ``make signoff`` on a clean clone of commit 270bcb7. It ran from
05:36 to 08:54 beside K13 and the trials of section 4, so its top took
longer than G4's: 37 steps, 34 passed and 3 failed (the top's whole run,
the partition power check and its self-test). The partition's whole run ended ``SIGNOFF PASS`` (29
passed) with every figure of G4 but the testbench's mixed-traffic figures
(u 1.177 against 1.154) and its power (88.26 mW against 88.24 mW). The
top's whole run ended ``SIGNOFF FAIL``: 29 passed, ``ir`` open on its
pending row, and ``record`` failed::

    fail cell_area_um2: 12711, recorded as 12066 (within 241)
    fail synth_cells: 69101, recorded as 64614 (within 1.29e+03)
    fail wire_length_um: 1.7397e+06, recorded as 1.6879e+06 (within 3.38e+04)
    SIGNOFF FAIL jdir_top (not signed off): 29 passed; failed: record; open: ir

``runs/signoff.csv`` still held the figures of release 1.0's top. The
match, the readout flags and the registered destinations added 4,487
synthesized cells (6.9%) and 5.4% of cell area, and the new layout 3.1% of
wire. The file now holds G5's figures at both levels. T32 ran the checks
that give those figures again on G5's build with the new file. Size,
placement, bench, power, parasitics, slack and routing passed, and it was
stopped in the exception audit, which gives the last two figures and took
about 90 minutes in G5. It wrote no report, so ``record`` was not judged
again.

The top's slack by mode and corner, in ps, is given in the following
table, with release 1.0's in parentheses.

=======  =======================  ========================
Mode     Setup SS, TT, FF         Hold SS, TT, FF
=======  =======================  ========================
func     0.0, 0.0, 0.0 (0.0)      +24.1, +13.9, +7.6 (+9.4)
capture  0.0, 0.0, 0.0 (0.0)      +24.1, +13.9, +7.6 (+9.4)
shift    +16.0, +91.9, +132.4     +26.4, +15.2, +8.6 (+8.1)
         (+120.9)
=======  =======================  ========================

Setup in func and capture is 0.0 ps where the lockup latches borrow time,
as in release 1.0. The least shift setup, +16.0 ps at SS from
``scan_in[56]`` into ``g_lockup[40]``, is the scan input's budget against
the latch's falling edge, which the 2.4 ns high time brings 100 ps
earlier; flat timing reads it at +0.9 ps. The top grid's drop is 2.145%
(VDD) and 2.204% (VSS) at 433.2 mW, with the partitions at their own
88.26 mW, against 2.137% and 2.194% at 431.8 mW in release 1.0, and stays
pending.

Of the own checks, all pass but the partition power check and its
self-test, which found the top's shift configuration at 17.76 mW against
the 17.749 mW of G5's partition shift run::

    PARTITION POWER FAIL: jdir_bank at 17.760 mW in signoff/jdir_top_shift.toml, 17.749 mW measured in build/release/jdir_bank_shift/report.json, apart by more than 0.005 mW

The 17.76 mW had been read from C54, whose testbench lacked the readout
order test; the processes that test adds change the random traffic of the
shift run. Commit fc4df4a gives 17.75 mW, the check then passes on G5's
report, and C56 repeats the top's shift IR run with it on G5's layout:
0.433% (VDD) and 0.443% (VSS) at 90.87 mW, the figures of G5's own top
shift run at 17.76 mW (90.91 mW) to the third decimal.

The own checks' figures on G5's layouts: head-latch margin +92.7 ps at SS
and +1,226.1 ps at FF, least stagger gap 527.1 ps at SS and 256.5 ps at FF
(437.5 and 213.4 ps derated), skew 27.6 ps in group 0 and 78.4 ps over all
``clk`` registers at SS, flat timing 0.0 ps setup (+0.9 ps in shift) and
+6.7 ps hold, equivalence at both levels, the scan flush of 64 chains and
the workload at 1 sub-bank at 971 to 975 lookups a sub-bank.

6 Run K13
=========

K13 is ``.ci/run`` on a clean clone of commit 270bcb7 with an empty home
folder, beside G5: 44 steps passed and none failed in about 41 minutes,
the workload check at 1 sub-bank among them.
