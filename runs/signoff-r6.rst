.. ===========================================================================
.. signoff-r6.rst : lockup latches at the pins, ECO setup margin, sign-off
.. ===========================================================================

======================================================================
Runs R6, R7, C39 to C45, F8, F9 and K7 to K9: the top's whole sign-off
======================================================================

1 Layout R6
===========

Layout R6 is ``make LEVEL=jdir_top THREADS=8 final`` at commit d1f164c on
the partition of layout R4, which is unchanged. The commit sets
``LOCKUP_GAP`` to 3 um in the top's settings, so that detailed placement
starts with each lockup latch 3 um off its partition's edge in front of the
scan input pin it drives, as in trial T11 (record "Runs R5, C36 to C38 and
F7", section 5). Before the ECO, setup was -0.9 ps and hold 0.0 ps; the ECO
changed 5 cells and routed 9 nets again. The final layout has setup 0.0 ps
at SS, hold +4.4 ps at FF, 84,338 top cells at 74.5% of the rows, 3,408
hold buffers (1.90% of the cell area), 95,897 decap cells and no router
violation. Global routing ends with 105 tracks of overflow in 95 gcells,
against 1,220 tracks on R4 and R5.

Flat timing on R6 (run F8) passes in every mode: setup 0.0 ps, hold +3.1
ps at FF in shift mode (``rx2_flit[70]``) and +5.1 ps at FF in func and
capture. The pending row of flat timing was removed at commit f8632ab.

2 The slack miss of run C39
===========================

The top's whole run C39 on R6 passed 29 checks and failed ``slack`` only:
setup -2.4 ps at SS in func and capture mode on the path from the port
``tx2_credit`` into ``g_tx[2].u_tx_port.credit[3]``. The router's own
timing on its own extraction gave +7.6 ps on the same path.

The port stands at (218.1, 353.7) um on the north edge, and its input
buffer at (216.5, 231.4) um, so the wire runs 122 um straight south on M7
over the partition ``u_bank0``, with 25.4 fF. Sign-off's extraction gives
that wire's 22 fF of wire capacitance as one lump at the far end of a
single 1,526 ohm resistor; the router's extraction splits it into 34
pieces along its length. Read with sign-off's parasitics, the router's
timing gives -2.24 ps on the path, so the difference lies in the
extraction, not in the timing engine.

Over the 54 setup endpoints within 30 ps of the limit (lockup latches
left out), sign-off's extraction reads slack up to 10.1 ps worse than the
router's (``pt_out[409]``; 6 to 9.4 ps on the egress credit ports), up to
16.5 ps better, and 2.5 ps better on average. Over 3,042 hold endpoints it
reads up to 6.2 ps worse and 0.6 ps worse on average; the ECO's 2 ps of
hold margin over the uncertainty and the 4.4 ps that the flow reports
leave sign-off's hold at +4.6 ps at FF.

3 Layout R7
===========

Commit e06491c sets ``ECO_SETUP_MARGIN`` to 12 ps in the top's settings:
the ECO repairs setup wherever the router's timing gives less than 12 ps,
where it was 2 ps. Trial T12 built the commit at 8 threads in a second
checkout and ran ``slack`` and ``parasitics`` of sign-off on it: 72 of 72
items passed, ``tx2_credit`` at +6.6 ps and hold at +4.6 ps at FF. That
build is layout R7: the ECO changed 28 cells and routed 61 nets again, and
the final layout has setup 0.0 ps at SS, hold +4.4 ps at FF, 84,338 top
cells at 74.5%, 3,408 hold buffers (1.90%), no router violation and the
overflow of R6. The working build, made at the same commit, gave the same
final DEF and netlist byte for byte. After the machine shutdown (section
4), the build made again from nothing and the clean clone of run K9 gave
one final DEF byte for byte, with R7's figures: 28 cells changed, 61 nets
routed again and 84,338 top cells.

The 12 ps covers the largest difference measured on R6 (10.1 ps); it is a
measured figure, not a bound.

4 Runs
======

======  ======================================================================  ===========
Run     Command                                                                 Level
======  ======================================================================  ===========
C39     ``signoff run signoff/jdir_top.toml -j 12 --record``                    jdir_top
F8      ``make check-flat-timing``                                              both
K7      ``.ci/run`` on a clean clone of commit f8632ab                          both
T12     ``signoff run signoff/jdir_top.toml --only parasitics,slack -j 3``      jdir_top
C40     ``signoff run signoff/jdir_top.toml -j 12 --record``                    jdir_top
C41     ``signoff run signoff/jdir_top_shift.toml --only power,ir``             jdir_top
F9      ``make check-flat-timing``                                              both
K8      ``.ci/run`` on a clean clone of commit e06491c                          both
C42     ``signoff run signoff/jdir_bank.toml -j 7 --record``                    jdir_bank
C43     ``signoff run signoff/jdir_top.toml -j 12 --record``                    jdir_top
C44     ``signoff run signoff/jdir_top_shift.toml --only power,ir -j 4``        jdir_top
C45     ``signoff run signoff/jdir_bank_shift.toml --only power,ir -j 4``       jdir_bank
K9      ``.ci/run`` on a clean clone of commit e06491c                          both
======  ======================================================================  ===========

Runs C39, F8 and K7 ran on R6, the others on R7. T12, C40, C41 and F9 ran in
a second checkout of commit e06491c, C42 to C45 in the working build made
again from nothing at that commit, and K9 in a clean clone. Run C40 passed
every check that had ended, ``slack`` (72 of 72), ``lvs``, ``ir`` and
``drc`` among them, and was cut off with its three timing audits running by
a machine shutdown, so it gives no verdict; the shutdown also emptied the
build folders, and runs C42 and C43 repeat the partition's and the top's
whole runs on the build made again, with C44 and C45 for the shift run's
drop.

5 Results
=========

Run C42 ends ``SIGNOFF PASS jdir_bank: 27 passed`` in 20 minutes, with the
partition's figures of run C30 (setup +29.8 ps at SS, hold +6.8 ps at FF,
87.91 mW, drop 0.265% VSS), so its rows of ``runs/signoff.csv`` are
unchanged.

Run C43 ends ``SIGNOFF PASS jdir_top: 30 passed`` in 73 minutes, with
``frozen``, ``antenna``, ``faults`` and ``record`` not applicable (``--record``
writes the figures instead of comparing them). It is the top's first whole
sign-off with no miss. ``levels`` passes on the partition's run C42, which
is on the same GDS and RTL. Its main figures are given in the following
table.

================================  ===========================================
Figure                            C43
================================  ===========================================
Worst setup slack                 0.0 ps at SS in func and capture (lockup
                                  latches that borrow), +31.0 ps at the
                                  outputs (``pt_out[409]``), +115.3 ps in
                                  shift
Worst hold slack                  +4.6 ps at FF, in func and capture
                                  (``rx2_flit[70]``) and in shift
Clock latency, ``clk`` at SS      481.5 ps (mean arrival)
Port skew                         32.3 ps for ``clk`` at SS (limit 45.45 ps),
                                  34.6 ps for ``shift_g0`` (limit 250 ps)
Clock slew                        35.7 ps at TT (limit 60 ps)
Slew and load                     296.7 ps at SS (limit 320 ps), 16.2 fF
                                  (limit 23.04 fF)
Timed endpoints, exceptions       102,919; 7 exceptions over 7,396 endpoints
Power, workload                   428.69 mW, 369.6 mW of it in the macros
IR drop, workload                 1.674% VDD (11.7 mV), 1.375% VSS (9.63 mV)
Routing, DRC, LVS                 0 opens, shorts or router violations;
                                  0 judged markers, 420,637 in the 15 rules
                                  that stock blocks break, on 360 windows;
                                  LVS 7 of 7
Cells, both levels                319,079
Mutants, coverage                 29 of 30, control 20 of 20; 99.3% lines,
                                  99.0% branches
================================  ===========================================

The run's verdict lines, with the time of each check in seconds::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  crossings    8 of 8 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  rtl          6 of 6 items passed, 298 s
    PASS  gatesim      22 of 22 items passed, 571 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  macros       11 of 11 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  parasitics   3 of 3 items passed, 905 s
    PASS  electrical   19 of 19 items passed, 906 s
    PASS  corners      14 of 14 items passed, 910 s
    PASS  slack        72 of 72 items passed, 912 s
    PASS  lvs          7 of 7 items passed, 935 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  routing      6 of 6 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 2252 s
    PASS  exceptions   3 of 3 items passed, 4382 s
    PASS  clocks       24 of 24 items passed, 4384 s
    PASS  constrained  26 of 26 items passed, 4384 s
    PASS  sdc          31 of 31 items passed, 4390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jdir_top: 30 passed; not applicable: frozen, antenna, faults, record

The run's notes say what it leaves out: the partitions are timed by their
Liberty views, not flat (flat timing is the project's own check, runs F8
and F9); the partitions' and register files' power is the figure the
configuration gives, so power and drop are estimates; activity comes from
a run without cell delays, so glitch power is left out; the DRC deck ran
on 360 of the die's 1,800 windows; the register files are black boxes
taken as their LEF pins, and the partitions are traced to their pins and
not checked inside, in the top's LVS, which traces metal and vias to the
cells' pins, since the kit has no LVS deck; one set of RC rules serves the
slow and the fast corner; paths through the register files are estimates,
as their timing views are typical only; and the four partitions, listed
as offset, are not held to the mean clock arrival.

Runs C41 and C44, on R7 in the second checkout and on the build made again,
give the same drop at the shift run's 88.09 mW: 0.562% VDD (3.93 mV, at an
output buffer of the spine) and 0.336% VSS (2.35 mV). Run C45 gives the
partition's drop at its shift run's 17.28 mW: 0.031% VDD and 0.035% VSS
(0.243 mV), as run C8 did.

Run F9 repeats F8 exactly on R7, and the CI rehearsal K9 repeats it again:
setup 0.0 ps in every mode, hold +3.1 ps at FF in shift mode and +5.1 ps
at FF in func and capture. The 116 drivers without parasitics are those of
the record "Runs E1 to K2: equivalence, flat timing and final layouts",
section 2.1.

The CI rehearsals K8 (71 minutes) and K9 (36 minutes, beside run C43, on a
clean clone after the machine shutdown) on commit e06491c each passed 40
steps and failed none. Their own checks on R7 give 0 SLVT cells, hold
buffers 1.90% of the top's cell area, 16 chains of 990 to 991 flops,
channels of 4.32 um, skew 21.7 ps in group 0 and 65.9 ps over all ``clk``
registers at SS, the least stagger 432.2 ps at SS and 220.6 ps at FF, and
a group 4 head-latch margin of +513.5 ps. The rehearsal K7 on R6 gave the
same figures but for the skew (21.4 ps in group 0, 65.5 ps over all ``clk``
registers).
