.. ===========================================================================
.. bank-signoff.rst : routed partition views and whole sign-off
.. ===========================================================================

================================================
Runs R2, C3 and C4: partition views and sign-off
================================================

1 Layout and views
==================

Run R2 placed, routed and finished ``jdir_bank`` again with the scan tails
gated by ``test_mode`` (layout flow, section 6) and wrote the partition's
views from the routed database. It is ``make place`` and ``make abstract
LEVEL=jdir_bank THREADS=4`` on the tree that commit a211e89 holds. Placement took 18 s and the stages from ``cts`` to the views took
2 minutes. The figures of the routing stages are given in the following
table, in the flow's merged mode.

=======================  ==========  ==========  ==========  ==========
Figure                   After cts   After grt   After drt   After final
=======================  ==========  ==========  ==========  ==========
Worst setup slack, SS    +11.9 ps    +12.5 ps    +8.6 ps     +8.6 ps
Worst setup slack, FF    +79.6 ps    +76.6 ps    +81.4 ps    +81.4 ps
Worst hold slack, SS     +19.7 ps    +25.7 ps    +26.3 ps    +26.3 ps
Worst hold slack, FF     +5.1 ps     +6.6 ps     +7.0 ps     +7.0 ps
Setup skew, SS           53.1 ps     50.8 ps     47.8 ps     47.8 ps
Hold buffers             293         790         790         790
Share of cell area       0.23%       0.54%       0.54%       0.54%
Cells                    73,116      73,610      73,610      73,610
Utilization              61.8%       61.9%       61.9%       61.9%
Overflow                 n/a         53 tracks   n/a         n/a
Router violations        n/a         n/a         0           0
=======================  ==========  ==========  ==========  ==========

The 10,829 scan flops form 12 chains of 902 and 903 flops. The scan flush
passed on every chain (``make check-scan-flush LEVEL=jdir_bank``). A
four-state reset simulation of the stitched netlists, with the top stitched
by the same script on a scratch copy of its ``7_gpl.odb`` and legalized
there, found every ``scan_out`` bit known after reset. With the top's
earlier stitched netlist and the new partition, top bits stayed unknown
(six in the first cycle) and none of the partition's, so the gate is what
clears them.
``make check-reset-sim-placed`` itself waits for the top to be placed again.

The views are written one corner a session from ``13_final.odb``, with the
clock propagated through the partition's tree on extracted parasitics. The
placed views gave the ``clk`` pin 5,111.9 fF. The figures of the new views
are given in the following table, read at 20 ps of input slew and 10 fF of
load. Each pair is rise and fall for the checks and the earlier and later
arc for the clock-to-output.

==================================  ===============  ===============  ===============
Figure                              SS               TT               FF
==================================  ===============  ===============  ===============
``clk`` pin capacitance             7.95 fF          8.13 fF          8.41 fF
Clock tree path, min to max         178.5-216.1 ps   135.4-166.6 ps   110.2-137.8 ps
``clk`` to ``rsp_valid[0]``         275.2-290.0 ps   202.3-212.4 ps   161.7-169.7 ps
Setup of ``req_valid[0]``           +0.6, +2.3 ps    -16.3, -17.5 ps  -22.1, -24.4 ps
Hold of ``req_valid[0]``            68.7, 75.3 ps    62.0, 69.8 ps    60.6, 67.3 ps
==================================  ===============  ===============  ===============

The ``clk`` pin now carries only the 50 um of wire from the port to the
root buffer (``BUFx16f``). The hold of the inputs is large because the
partition's tree delays its registers by about 200 ps at SS, which the top
must cover on every input path.

2 Sign-off
==========

Run C3 is ``signoff run signoff/jdir_bank.toml -j 4`` on the layout of R2,
with every check, in 34 minutes. IR drop is taken at the power of the
full-rate lookup workload in func mode. Run C4 is ``--only power,ir`` on a
copy of the configuration whose power table reads as follows, for the
random-fill shift run in shift mode::

    [power]
    mode     = "shift"
    workload = "test=shift +period_ns=5.0"
    from_ns  = 4800
    to_ns    = 14200

    [power.macro_mw]
    fakeram_256x128 = 0.2
    fakeram_256x64  = 0.2

The bench's ``clk`` must run at the shift period in that run, because the
power check holds the workload's clock to the mode's period. The window
covers the shift cycles of that run (4,486 to 14,485 ns in the testbench),
and it has to move whenever the shift run's timing changes. A window cannot
be set through ``[vars]``, since a substituted value is read as the name of
a figure, so the second run needs its own power table. The figures of both
runs are given in the following table.

=================================  ==================  ==================
Figure                             C3 (func)           C4 (shift)
=================================  ==================  ==================
Worst setup slack, SS              +29.8 ps            --
Worst hold slack, FF (func)        +8.8 ps             --
Worst hold slack, FF (shift)       +6.8 ps             --
Worst hold slack, FF (capture)     +8.8 ps             --
Clock skew, latency (SS)           15.2 ps, 208.5 ps   --
Clock slew at the registers        28.5 ps             --
Power                              87.91 mW            17.28 mW
SRAM power in it                   64.57 mW            6.88 mW
IR drop, VDD and VSS               0.257%, 0.265%      0.031%, 0.035%
Router violations                  0                   --
DRC markers judged                 48 (M4.S.2)         --
Mutants caught                     25 of 30, 17/20     --
=================================  ==================  ==================

Every mode meets hold at FF with its own uncertainty (8 ps in func and
capture, 10 ps in shift). The flow times hold at FF in the merged mode with
10 ps, and its ``final`` report (+7.0 ps) lies 0.2 ps above sign-off's
shift figure. Hold is repaired in ``cts`` and ``grt``, and the ``final``
stage only reports it. The flow reads the output ports 21 ps worse than
sign-off at SS (+8.6 against +29.8 ps on ``rsp_data``), so it errs on the
safe side there.

Note that the power check adds each macro's ``macro_mw`` to what its
Liberty gives, so the SRAMs count at 64.6 mW in C3 against the 40 mW that
the specification fixes. The drop is small at either power, far below the
estimate of the floorplan trials (about 1.0% at 0.25 W).

3 Open items
============

Sign-off fails on these checks:

- ``drc``, rule M4.S.2, 48 markers. Each lies between a signal pin of a
  ``fakeram_256x64`` or ``fakeram_256x128`` (M4, 0 to 0.024 um from the
  macro's edge) and the macro's own M4 supply bar, which starts at 0.048
  um on the same track, so the spacing is 24 nm against 40 nm. Both shapes
  come from the kit's SRAM LEF, which the GDS merge draws in place of the
  missing SRAM layout. The routing has no marker. The deck ran on 60 of
  the die's 300 windows.
- ``record``, because ``runs/signoff.csv`` has no row for ``jdir_bank``. It
  is written by ``signoff run --record`` on the layout that is committed.
- ``mutants``, 25 of 30 caught against a bar of 26 (17 of 20 in control
  logic pass), already listed as open.

The partition's utilization is 61.9% against the 63% target. ``levels``,
``goals`` and ``faults`` had nothing to judge, and ``antenna`` is not
applicable on ASAP7.
