.. ===========================================================================
.. release-1.0.rst : views, settings kept to their level, release runs
.. ===========================================================================

==========================================================
Runs T28 to T31, G3, G4, V1, V2 and K12: release 1.0
==========================================================

1 Views
=======

``make views`` writes each level's views from its final database into
``build/views/<level>/`` (layout flow description, section 1): the GDS,
the LEF abstract, Liberty at SS, TT and FF, the netlist, the SPEF of each
corner and the SDC of each mode, with a manifest. The partition's abstract
moved there from the partition's build folder, and the top's layout flow
and sign-off read it from there. Built in the working checkout at commit
17c2263 (trial T28), the partition's database and its LEF and three
Liberty views were byte for byte those of run G2. The top's three timing
models and its SDC files took about two minutes side by side (``-j3``).

2 Settings through the environment
==================================

Top layouts built alone (R11, T27, R12) and those of ``make signoff`` (G1,
G2) had differed from the start of the global-route stage's setup repair,
with the same inputs (record "Runs R8 to R12, T13 to T27, C46 to C52, G1,
G2 and K11", section 5). The trials of the following table placed the
cause.

=====  ============================================  ==================================  =============
Run    Build                                         Top after global route              Type
=====  ============================================  ==================================  =============
T28    working checkout, ``make final`` alone        1,593 tracks, hold +8.3 ps FF       as R11
T29    clean clone, G3's build copied in, ``make     1,593 tracks, hold +8.3 ps FF       as R11
       grt`` alone (the keys hold the checkout's
       folder, so both levels were built again)
T30    clean clone in the folder of run G1,          1,593 tracks, hold +8.3 ps FF       as R11
       ``make grt`` alone from nothing
G3     clean clone, ``make signoff``                 1,729 tracks, hold +5.2 ps FF       as G2
=====  ============================================  ==================================  =============

T30 rules out the checkout's path, and every build was equal up to the
tree stage. ``make signoff`` and ``make ci`` start from the partition's
settings, the Makefile's default level, and export them. The top's
``settings.mk`` did not set ``ROUTE_SETUP_MARGIN``, so under those targets
the partition's 20 ps reached the top's global-route stage from the
environment, without entering its key, while a top built alone repaired to
the default 5 ps. Since commit c035e42 a variable that only another level's
settings set is not passed on to a level's stages, and the top sets the
margin itself, at the 20 ps with which G1 to G3 were built. Built alone at
that commit (trial T31), the top's final database is byte for byte that of
G2 and G3, so the figures of the layouts of record stand. The other
variables that had reached the top that way (the partition's outline
settings and ``SCAN_NO_TAIL``) changed nothing: the databases were equal up
to the tree stage.

3 Runs G3 and G4
================

Run G3, ``make signoff`` on a clean clone of commit 17c2263, was stopped
after the partition's whole sign-off (``SIGNOFF PASS``, 29 passed,
1,507 s) to take the fix of section 2. Its top is byte for byte G2's.

Run G4 is ``make signoff`` on a clean clone of commit c035e42, with an
empty ``build/``, on 15 cores, from 18:11 to 20:07 (115 minutes). Both
levels' final databases are byte for byte those of G2 and G3, and every
figure of the two whole sign-off runs equals G2's but the simulators' run
times; so do the figures of the own checks. The results are given in the
following table.

=======================================  ==========================================================
Step                                     Result
=======================================  ==========================================================
Partition, layout and views              pass, 95 s
Top, layout                              pass, 353 s
Partition, whole sign-off                ``SIGNOFF PASS``, 29 passed, 1,404 s
Partition, shift-run power and IR        0.038% (VDD), 0.030% (VSS) at 17.57 mW, 736 s
Top, whole sign-off                      ``SIGNOFF OPEN``, 30 passed, open: ``ir``, 3,672 s
Top, shift-run power and IR              0.422% (VDD), 0.431% (VSS) at 88.51 mW, 1,002 s
Top, views                               pass, 12 views and the manifest, 29 s
Own checks on the final layouts          all 17 pass
Own checks' self-tests                   all 10 pass
=======================================  ==========================================================

The summary ended ``33 steps passed; open steps: signoff_top; failed
steps: none``, and make exits non-zero on the open step. The lines of the
top's verdict and of its open item were:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1215 s
    SIGNOFF OPEN jdir_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

The results of every mode and corner are in the specification's section
13, written from G4's reports by ``doc/make_results.py``.

4 Release runs
==============

Runs V1 and V2 are ``signoff run --release`` of the partition and the top
on G4's build, in its clean clone, each into a folder of its own so that
G4's reports stayed as they were. A release run judges every check and
allows nothing open: a miss that ``signoff/pending`` lists fails it.

=====  =========  ============================  ====================================================
Run    Level      Time                          Verdict
=====  =========  ============================  ====================================================
V1     jdir_bank  18:39 to 19:22, 3 jobs        ``SIGNOFF PASS``, 29 passed
V2     jdir_top   19:56 to 21:25, 6 jobs        ``SIGNOFF FAIL``, 30 passed, failed: ``ir``
=====  =========  ============================  ====================================================

V1 ran beside G4's partition shift run and top sign-off, V2 beside G4's top
shift run and K12, each with its out-of-memory score raised so that the
runs of record would be spared. Every figure of both equals that of G4's
whole run of the same level, but the simulators' run times. V2's lines
were:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1365 s
            fail drop/VDD: 2.1367 % (at most 1.9), 15 mV at u_bank1 (403.704, 279.537)
            fail drop/VSS: 2.1936 % (at most 1.9), 15.4 mV at u_bank2 (134.568, 57.267)
    SIGNOFF FAIL jdir_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The top's release bar therefore fails on the top grid's IR drop alone,
which stays in ``signoff/pending`` with its figures (specification,
section 12).

5 CI rehearsal
==============

Run K12 is ``.ci/run`` on a clean clone of commit c035e42 with an empty
home folder, on 15 cores, from 19:35 to 20:12, beside the end of G4's top
sign-off and the start of V2. It passed 43 steps and failed none in 37
minutes, with the partition's and the top's ``make views`` (5 s and 26 s;
the partition's timing views had been written already for the top's
layout) and the views manifest's self-test among them; no step was open.
