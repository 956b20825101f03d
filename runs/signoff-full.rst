.. ===========================================================================
.. signoff-full.rst : whole sign-off of both routed levels
.. ===========================================================================

=================================================
Runs C5 to C9: whole sign-off of both levels
=================================================

1 Runs
======

The routed partition of run R2 and the routed top of run R3 were signed off
in every mode, with IR drop at the power of the full-rate lookup workload
and again at the power of the random-fill shift run. The runs are given in
the following table. Each ran from the project's root on the build of the
commit named in the run table.

=====  ============================================================  ===========
Run    Command                                                       Level
=====  ============================================================  ===========
C5     ``signoff run signoff/jdir_bank.toml -j 3 --record``          jdir_bank
C6     ``signoff run signoff/jdir_top.toml -j 5 --record``           jdir_top
C7     ``signoff run signoff/jdir_top.toml --only rebuilt,``         jdir_top
       ``exceptions,sdc,constrained,power,ir,gatesim``
C8     ``signoff run signoff/jdir_bank_shift.toml --only power,ir``  jdir_bank
C9     ``signoff run signoff/jdir_top_shift.toml --only power,ir``   jdir_top
=====  ============================================================  ===========

2 Partition
===========

Run C5 passed every check but ``drc``. Its main figures are given in the
following table.

================================  ==========================================
Figure                            C5
================================  ==========================================
Worst setup slack                 +29.8 ps at SS, ``rsp_data[42]`` to its port
Worst hold slack                  +6.8 ps at FF in shift (10 ps uncertainty)
Clock latency and port skew       208.5 ps at SS, 7.7 ps (limit 45.5 ps)
Clock slew at the registers       28.5 ps (limit 60 ps)
Power, workload                   87.91 mW, 64.57 mW of it in the SRAMs
IR drop, workload (C5)            0.257% VDD, 0.265% VSS (limit 0.6%)
IR drop, shift run (C8)           0.031% VDD, 0.035% VSS at 17.28 mW
LVS, routing                      clean, 0 opens and 0 shorts
DRC                               48 markers of M4.S.2
================================  ==========================================

The DRC markers lie between a signal pin of an SRAM abstract and the same
macro's M4 supply bar, 24 nm apart against 40 nm. Both shapes come from the
kit's SRAM LEF, which the GDS merge draws in place of the missing SRAM
layout. The routing has none. The power check adds each SRAM's fixed power
to what its Liberty gives, so the SRAMs count at 64.6 mW against the 40 mW
that the specification fixes, and the drop errs high.

3 Top
=====

Run C6 read the constraints of the commit before the one in the run table,
whose shift exceptions named the partition pins with ``-through``, and the
bump plan of the earlier, lower die. Both were corrected, and run C7
repeated the checks that they touch on the same layout. C6 also found the
gate-level shift run failing at the top, because the partner models of the
testbench counted the arbitrary state that a shift leaves on the channel
outputs before ``rst_n`` (12 errors in cycle 948). The testbench now holds
the partner models in reset from a shift until ``rst_n``, and C7's gate
simulation passed every run.

C6 and C7 passed ``lock``, ``size``, ``structure``, ``design``, ``equiv``,
``bench``, ``coverage``, ``mutants``, ``rtl``, ``gatesim``, ``lvs``,
``placement``, ``crossings``, ``grid``, ``parasitics``, ``corners``,
``power`` and ``macros``. These fail:

- ``slack``: setup at SS in func and capture misses by 3.3 ps on one path,
  from ``pt_in[59]`` to ``u_pass_through.pt_out[59]``. A hold buffer
  (``hold45735``, ``HB1xp67``) drives 15.7 fF of wire to the flop with
  363 ps of slew, and adds 177 ps. The flow's report after routing shows
  setup met, because its own extraction and repair never saw the slew.
- ``electrical``: the same net has 365 ps of slew at the flop against
  320 ps, in every mode at SS.
- ``drc``: 268 markers of M4.S.2 at the pin edge of the east register
  file, x = 370.28 um, of the same kind as the partition's: the register
  file's pin and its own supply bar are 24 nm apart in the abstract.

IR drop fails at the workload's power. Run C7 gave 6.874% (VDD) and
7.032% (VSS) at 429.3 mW against the top grid's 1.8%, worst inside
``u_bank3`` and ``u_bank2``. Run C9 gave 1.355% and 1.381% at the shift
run's 88.08 mW. Drop is linear in current, so the grid from the bumps to
the partitions' M6 needs about four times less resistance to meet 1.8% at
the workload.

Run C6 passed ``routing``. Its ``sdc``, ``exceptions``, ``constrained`` and
``clocks`` stopped when the shift-mode audit at SS had not finished after
60 minutes, with the ``-through`` constraints. Run C7, with the constraints
as committed, passed ``sdc``, ``exceptions`` and ``constrained``, so only
``clocks`` stays unjudged at the top. ``levels`` failed because the
partition's report of C5 says FAIL, on its record item, which was written
in that run. ``record`` wrote the top's row to ``runs/signoff.csv``.

4 Next
======

The top's power grid must be strengthened for the workload's power.

The slew and setup miss on ``pt_in[59]`` needs a repair of the electrical
limits in the top's stage after detailed routing, next to its hold repair,
and a second route of the touched nets. The abstracts' DRC markers need the
GDS merge to draw the SRAM and register file pins without the supply bars
of the LEF, or the kit's own layouts, before DRC can pass.
