.. ===========================================================================
.. signoff-r4.rst : whole sign-off of both levels on layout R4
.. ===========================================================================

=====================================================
Runs C30 to C34: whole sign-off on layout R4
=====================================================

1 Runs
======

Both levels were built from nothing at commit e4489b0 (``make LEVEL=jdir_bank
THREADS=8 final abstract``, then ``make LEVEL=jdir_top THREADS=8 final``) and
gave layout R4 again: 86,153 top cells, 4,135 hold buffers, setup 0.0 ps at
SS and hold +1.4 ps at FF in the flow's report. Sign-off then ran from the
project's root on that build, as the following table gives. Runs C33 and
C34 repeat the function checks on the same netlists with the testbench of
commit 2232a3c, whose collisions run gained two tests.

=====  ==============================================================  ===========
Run    Command                                                         Level
=====  ==============================================================  ===========
C30    ``signoff run signoff/jdir_bank.toml -j 3 --record``            jdir_bank
C31    ``signoff run signoff/jdir_top.toml -j 5 --record``             jdir_top
C32    ``signoff run signoff/jdir_top_shift.toml --only power,ir``     jdir_top
C33    ``signoff run signoff/jdir_bank.toml --only bench,coverage,``   jdir_bank
       ``mutants,gatesim -j 2``
C34    ``signoff run signoff/jdir_top.toml --only bench,coverage,``    jdir_top
       ``mutants,gatesim -j 2``
=====  ==============================================================  ===========

2 Partition
===========

Run C30 ends ``SIGNOFF PASS jdir_bank: 27 passed`` in 77 minutes, with the
figures of runs C13 and C21, so ``runs/signoff.csv`` is unchanged. Its main
figures are given in the following table.

================================  ==========================================
Figure                            C30
================================  ==========================================
Worst setup slack                 +29.8 ps at SS
Worst hold slack                  +6.8 ps at FF in shift
Clock latency and port skew       208.5 ps at SS, 7.7 ps
Power, workload                   87.91 mW, 64.57 mW of it in the SRAMs
IR drop, workload                 0.265% (1.85 mV)
Router violations, DRC            0, 0 judged markers
Mutants (C33)                     27 of 30, control 20 of 20
Coverage (C33)                    98.9% lines, 98.5% branches
================================  ==========================================

3 Top
=====

Run C31 passed ``lock``, ``rebuilt``, ``size``, ``structure``, ``design``,
``bench``, ``equiv``, ``coverage``, ``rtl``, ``gatesim``, ``mutants``,
``crossings``, ``lvs``, ``power``, ``placement``, ``grid``, ``ir``, ``drc``,
``parasitics``, ``electrical``, ``slack`` (72 of 72 items) and ``corners``,
22 checks, within 111 minutes. Its drop check read 1.67% (VDD, 11.7 mV)
and 1.37% (VSS, 9.62 mV) at the workload's power, as run C25 did. The timing audits behind ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` run one mode at a time, and that of func
mode at SS took 75 minutes. That of shift mode at SS had checked the
ports before the tree's references, and 962 of 3,807 after them, when the
run was stopped after 76 minutes of it, so ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``goals`` and ``record`` were not judged.
Run C35 (``--only levels,goals,faults``) passed
``levels`` on the rebuilt partition's run C30; its ``goals`` item needs the
bench figures of a whole run.

Run C32 gives 0.583% (VDD, 4.08 mV) and 0.321% (VSS) at the shift run's
88.15 mW with the bump plan of commit b083183, worst at output buffers in
the spine, against 0.59% with nine bump columns (run C19).

Run C34, with the two new collisions tests, passes ``bench``, ``coverage``
(99.3% lines, 99.0% branches), ``mutants`` (29 of 30, control 20 of 20)
and ``gatesim`` (22 of 22). Top mutant 25, the inverted stagger buffer,
still survives, as the verification description gives.
