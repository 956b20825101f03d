.. ===========================================================================
.. signoff-r5.rst : decaps in the top's empty rows, whole sign-off on R5
.. ===========================================================================

=========================================================================
Runs R5, C36 to C38 and F7: decaps and the top's whole sign-off on R5
=========================================================================

1 Why the top's timing ran one job at a time
============================================

The top's whole runs C6, C17, C23 and C31 were stopped or cut off before
the timing audits behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had ended. In run C31 the nine timing sessions (three modes
at three corners) and then the three audits ran one after the other, each
on one thread, while the other cores stood idle: func at SS took 75
minutes, and shift at SS was a quarter through its second pass over the
3,807 ports after 76 minutes.

Sign-off reserves memory for each of its timing sessions in proportion to
the size of the database that it reads, and runs the next one only when the
reservations fit the machine's memory. The top's final database was 548 MB
in the flow (430 MB as sign-off writes it), of which 336 MB came from the
1.44 million filler cells that closed the empty three quarters of the
spine's rows after routing. The reservations then left room for one session
at a time.

2 Layout R5
===========

Commit 6310dd5 places ``DECAPx10`` decap cells, fixed, in every stretch of a
row that has at least 1.0 um free beside each cell, macro and blockage,
before detailed routing, so that the router sees their first-metal shapes
(``flow/jdir_top/drt.tcl``). The fillers close the rest after routing. A
first trial with 5 um free beside the logic placed 56,925 decaps and left
the final database at 415 MB; with 1.0 um, 93,943 decaps (30,500 um2) and
the database is 329 MB.

Layout R5 is ``make LEVEL=jdir_top THREADS=8 final`` at commit 6310dd5 on
the partition of layout R4, which is unchanged. The router and the ECO give
the same results as in R4: setup -13.2 ps and hold -3.0 ps before the ECO,
2,373 cells changed and 4,636 nets routed again in its first round, and
then setup 0.0 ps at SS, hold +1.4 ps at FF, 4,135 hold buffers (2.29% of
the cell area), 86,156 top cells and no router violation. The same command
in a second folder gave the same DEF byte for byte. The top's drop at the
workload is unchanged (1.67% VDD, 1.37% VSS at 428.9 mW, run C36).

3 Runs
======

==========  ======================================================================  ===========
Run         Command                                                                 Level
==========  ======================================================================  ===========
C36         ``signoff run signoff/jdir_top.toml -j 12 --record``                    jdir_top
C37         ``signoff run signoff/jdir_top_shift.toml --only power,ir -j 4``        jdir_top
C38         ``signoff run signoff/jdir_top.toml -j 14``                             jdir_top
F7          ``make check-flat-timing``                                              both
CI          ``.ci/run`` on a clean clone of commit 6310dd5                          both
==========  ======================================================================  ===========

Run C36 used the partition's whole run C30 (layout R4, SIGNOFF PASS) for
``levels``.

4 Results
=========

Run C36 judged every check of the top for the first time, the three timing
audits included, in 2 hours and 2 minutes. Its timing sessions ran five at
a time and its three audits side by side, each about 105 minutes, beside
the CI rehearsal below. It passed 29 checks, and ``frozen``, ``antenna``,
``faults`` and ``record`` had nothing to judge (``--record`` writes the
figures instead of comparing them). ``clocks`` passed 24 of its 25 items:
the one miss is the pending row ``jdir_top:clocks``, under which nothing
failed any more, so the run ends ``SIGNOFF FAIL``. The row is removed at
commit a4cfd93, and run C38 repeats the whole run without it. The main
figures are given in the following table.

================================  ===========================================
Figure                            C36
================================  ===========================================
Worst setup slack                 0.0 ps at SS in func and capture (lockup
                                  latches that borrow), +151.9 ps in shift
Worst hold slack                  +2.3 ps at FF in func and capture, +7.3 ps
                                  at FF in shift
Clock latency, ``clk`` at SS      476.1 ps (mean arrival)
Port skew                         30.4 ps for ``clk`` at SS (limit 45.45 ps),
                                  32.7 ps for ``shift_g0`` (limit 250 ps)
Clock slew                        31.9 ps at TT (limit 60 ps)
Timed endpoints, exceptions       102,919; 7 exceptions over 7,396 endpoints
Power, workload                   428.87 mW, 369.6 mW of it in the macros
IR drop, workload                 1.674% VDD (11.7 mV), 1.37% VSS (9.62 mV)
DRC                               0 judged markers, 414,653 in the 15 rules
                                  that stock blocks break, on 360 windows
Mutants, coverage                 29 of 30, control 20 of 20; 99.3% lines,
                                  99.0% branches
================================  ===========================================

``sdc`` (31 items), ``constrained`` (26) and ``exceptions`` (3) pass in every
mode on the routed top, and ``levels`` passes on the partition's run C30.
The checks of run C31 on R4 pass again with the same figures, apart from
the DRC markers in the unjudged rules (414,569 in C31).

Run C38 repeats the whole run at commit a4cfd93, without the ``clocks``
row. It passed every check up to ``drc`` as run C36 did, and was stopped at
the end of the working session while the shift-mode audit was in its
second pass, so it gives no verdict.

Run C37 gives 0.58% (VDD, 4.09 mV) and 0.32% (VSS, 2.25 mV) of drop at the
shift run's 88.2 mW, as run C32 did on R4.

Run F7 repeats run F6 exactly on R5: setup 0.0 ps in every mode, hold
+1.9 ps at FF in func and capture, and -0.2 ps at FF in shift mode from
``scan_in[27]`` into ``g_lockup[11]``. The path arrives at the latch 55.4 ps
after the reference register's clock (a ``BUFx3`` and an ``HB1xp67``), and
the latch's clock arrives 44.2 ps after it, with 10 ps of uncertainty and
1.4 ps of hold time.

The CI rehearsal on a clean clone of commit 6310dd5, beside run C36, passed
39 steps and failed none in 67 minutes, with ``flat_timing`` open as
listed. Its own checks on R5 give 0 SLVT cells, hold buffers 2.29% of the
top's cell area, 16 chains of 990 to 991 flops, channels of 4.32 um, skew
24.9 ps in group 0 and 64.4 ps over all ``clk`` registers at SS, the least
stagger 436.3 ps at SS and 219.8 ps at FF, and a group 4 head-latch margin
of +509.9 ps.

5 Flat hold at the lockup latches: two trials
=============================================

Both trials are options of the top's flow since commit becb786, unset on
R5; with both unset the top rebuilt at 8 threads gives R5's final DEF byte
for byte.

Trial T10 (``LOCKUP_HOLD_MARGIN=12`` in the top's ``drt.tcl``, on the routed
database of R4) padded each lockup latch input whose hold at FF in the
flow's merged mode was under 12 ps with an ``HB1xp67`` beside the latch.
The flow's merged mode reads 6.0 ps on ``g_lockup[11]``, the shift
constraints of the top alone 4.5 ps, and flat timing -0.2 ps, so 12 ps in
the flow would leave about 5 ps flat. It placed 25 buffers on 12 latches
and brought the least margin to 12.6 ps, but setup at SS in func mode fell
to -19.5 ps on the paths from the latches into the partitions' scan
inputs: the latches are transparent there and borrow, so the pad's delay
passes on to the partition's pin, and setup repair did not win it back
(-18.6 ps). The trial also showed that a second ECO round whose repair
changes no cell still leaves the nets that the repair unrouted (424 nets);
the final stage then stops on the router violations, so that case cannot
pass unseen.

The scan inputs enter on the south edge, and global placement leaves the
lockup latches of the north partitions' chains 80 to 110 um below their
partitions' scan input pins (those of the south partitions stand at their
pins). Trial T11 (``LOCKUP_GAP=3`` in the top's new ``dpl.tcl``, run at 4
threads on R5's flow) moves every lockup latch 3 um off its partition's edge
in front of the pin that it drives before detailed placement, so that the
long wire lies on the latch's input side, where it adds to hold, while the
path through the transparent latch keeps its length. Before the ECO, setup
was -0.9 ps and hold 0.0 ps, the ECO changed 5 cells, and the final layout
has setup 0.0 ps at SS, hold +4.4 ps at FF, 3,408 hold buffers (1.90% of
the cell area) and no router violation. Flat timing passes on it in every
mode: hold +3.1 ps at FF in shift (``rx2_flit[70]``), +5.1 ps at FF in func
and capture, and setup 0.0 ps. It is not the layout of record: a new
layout needs the top's whole sign-off again, and the other checks of T11
have not run.
