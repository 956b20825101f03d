.. ===========================================================================
.. bench-walk.rst : region-set walk of the collisions run
.. ===========================================================================

==============================
Run B4: region-set walk
==============================

Run B3 failed the collisions run in 37 of its 160 set-steps of the
region-set walk: a miss in a full set was granted and no region
``INVALIDATE`` to any member of the set was seen. The walk's own member list
then went out of step, and later steps failed as well.

A trace of sub-bank 5, set 167 showed that the pipeline did choose a victim
(region 0x7a0a7, shared by chiplets 1 and 7) and that both ``INVALIDATE``
flits left the block 13 cycles after the decision. The new region is granted
at once (interface, section 3.3), so the grant left first. The bench judged
the step as soon as every request had its response, which in these steps
was in the very cycle that the ``INVALIDATE`` left, before the reference
model had taken it.

The bench now counts as idle only after 48 cycles with nothing outstanding
and no flit leaving the block. The walk's check was then run once against a
pipeline patched, in a scratch copy, to drop a victim without its
``INVALIDATE``: it failed 10 set-steps, and other checks of the collisions
run failed as well.

=========================  ================  ================
Figure                     B3 (da5d321)      B4 (9cce29a)
=========================  ================  ================
Runs passing, top          10 of 11          11 of 11
Runs passing, partition    10 of 11          11 of 11
Coverage, both levels      not run           pass
Mutants caught, top        not run           25 of 30 (bar 26)
Mutants caught, partition  not run           24 of 30 (bar 26)
=========================  ================  ================

Run B4 is ``signoff run --only lock,design,bench`` and
``--only coverage,mutants`` at both levels on the working tree of 9cce29a.
The mutants' survivors are listed in ``signoff/pending`` and in the
verification document.
