.. ===========================================================================
.. top-grid.rst : top power grid, post-route ECO and GDS of the macros
.. ===========================================================================

==========================================================
Runs D1, C10 to C29 and R4: top grid and post-route ECO
==========================================================

1 Starting point
================

Both levels were rebuilt from a clean build at commit 187b1a9 (the flow of
run R3 with a first post-route slew repair). The partition's views were
written from that build, and the top was routed on them.

- Run D1 (``signoff run signoff/jdir_bank.toml --only drc,lvs``) checked the
  partition's GDS with the SRAM cells left empty, as the stock flow leaves
  them. ``drc`` found no marker on any rule that stock blocks pass, and
  ``lvs`` passed, so the 48 M4.S.2 markers of runs C3 and C5 came only from
  drawing the SRAM abstracts into the GDS.
- Run C12 (``--only drc,lvs`` at the top) gave the same at the top: no
  marker on 360 windows, where run C6 had found 268 inside the east
  register file's abstract.
- Run C10 (``--only power,ir`` at the top) repeated run C7: 6.874% (VDD)
  and 7.032% (VSS) at 429.3 mW against 1.8%.
- Run C11 (``--only slack,electrical``) found the slew miss of run C6 again,
  365 ps at ``u_pass_through.pt_out[59]`` at SS, on another hold buffer
  (``hold45741``, ``HB1xp67``). The post-route ECO had repaired slew first
  and then hold, and its hold repair put that buffer 90 um from its flop.
  The flow's own extraction read 342 ps there, so the miss was the ECO's
  order, not a difference of extraction.

2 Where the top's drop came from
================================

Sign-off's drop analysis takes a partition as a block whose current enters
the grid at the middle of each of its M6 supply pins. Those pins are the
partition's own M6 straps (0.288 um, every 5.4 um), which span its width,
so all 125 mA of a partition entered at 22 points on its center line for
each net. The currents of run C10 show the path: along each pin from the
nearest M7 strap, 4.2 um and 6.6 um away with the M7 straps every 10.8 um,
3 mA a pin on a wire of 1.3 ohm/um, and then up M7 to the 1.6 um M8 and M9
straps. The worst points were the partitions' pins, 48 to 49 mV down. The
register files (6 mW each) dropped 3.8% in the same way, fed from one M7
strap at their edge through three M6 straps.

3 Changes
=========

- M7 pairs stand either side of both partition columns' center lines: a
  VDD strap and a VSS strap of 0.544 um, 0.096 um apart, repeated 24 times
  between the two center lines (10.404 um). Each pin's middle then has a
  via stack within 0.3 um.
- M8 and M9 take their widest strap, 2.0 um, eight times in a bump pitch
  (6.25 um), in place of 1.6 um five times. Each 16 um pad covers two or
  three straps of its own net: the bump plan has 288 VDD and 279 VSS feed
  points in place of 192 and 186.
- Each register file has M5 straps at 0.96 um and M6 straps at 2.7 um of
  its own, joined to the M7 pair above its middle.
- The post-route ECO repairs hold, then setup, then slew and load with a
  15% margin, then hold again, and reads the constraints again before each
  round, since the port budgets count from a register chosen by its clock
  arrival. It runs up to two rounds.
- The final stage reads the constraints after extraction. Read before it,
  they took another reference register, and the report showed setup at
  -2.1 ps where the routing stage had 0.0.

4 Run R4
========

Run R4 is ``make final LEVEL=jdir_top THREADS=8`` at commit ca5873d on the
partition of section 1. The new M7 pattern took more of M7 over the
partitions: global routing ended with 1,220 tracks of overflow in 1,029
gcells (528 in R3) and -8.5 ps of setup at SS (-16.6 in R3). Detailed
routing was clean. The ECO's first round found setup at -13.2 ps and hold
at -3.0 ps on the extracted wires, changed 2,370 cells and routed 4,633
nets again. After it, setup, hold and slew were met, and no second round
ran.

=======================  ==========  ==========  ==========  ==========
Figure                   After cts   After grt   After drt   After final
=======================  ==========  ==========  ==========  ==========
Worst setup slack, SS    -36.7 ps    -8.5 ps     0.0 ps      0.0 ps
Total negative slack     -1,453 ps   -59.6 ps    0 ps        0 ps
Worst hold slack, SS     +6.4 ps     +14.9 ps    +19.3 ps    +19.3 ps
Worst hold slack, FF     +5.1 ps     +0.6 ps     +1.4 ps     +1.4 ps
Hold buffers             386         3,991       4,135       4,135
Cells                    82,140      85,667      86,153      86,153
Utilization              74.4%       74.6%       74.6%       74.6%
Overflow                 n/a         1,220       n/a         n/a
Router violations        n/a         n/a         0           0
=======================  ==========  ==========  ==========  ==========

The worst setup slack of 0.0 ps is that of lockup latches that borrow time.

5 Sign-off of R4
================

The partition's whole sign-off (run C13, ``signoff run
signoff/jdir_bank.toml -j 3 --record``) passed every check: SIGNOFF PASS,
with setup +29.8 ps at SS, hold +6.8 ps at FF, 87.9 mW and IR drop within
its share. Its ``drc`` ran with the SRAM cells empty.

On layout R4 the top's checks ran in groups, each with its own ``--out``.

- ``drc`` and ``lvs`` (run C16) passed.
- ``slack`` and ``electrical`` (run C17) passed in every mode and corner:
  setup 0.0 ps at SS, where lockup latches borrow time, hold +2.3 ps at FF
  in func and capture and +7.3 ps in shift, and no slew or load miss. The
  slew and setup miss on ``pt_in[59]`` of runs C6 and C11 is gone.
- ``power`` and ``ir`` (run C18): 428.9 mW, and 2.659% (VDD) and 2.449%
  (VSS) against 1.8%, both worst at the middle of ``u_bank2``'s M6 supply
  pins. The drop fell to about 40% of run C10's, but the current of each
  partition still gathers on 22 points a net. The top cells away from the
  partitions drop about 1.5%.
- ``power`` and ``ir`` at the shift run's power (run C19, ``signoff run
  signoff/jdir_top_shift.toml --only power,ir``) passed: 0.59% (VDD) and
  0.48% (VSS) at 88.15 mW, down from 1.381% (run C9).
- ``clocks`` (run C17, with ``patience = 3``) was not judged: its audit of
  func mode at SS was still running after 25 minutes, with capture and
  shift to follow, when the run was stopped at the end of the working
  session. The project's clock check passes (run K5).
- ``levels`` (run C20) did not find a run of the partition for the GDS that
  the top merged: the partition's GDS of the top's build was written anew
  in its own folder and differed from the one run C13 judged only in its
  time stamps. The GDS is now written without time stamps.
- Flat timing (run F6, ``make check-flat-timing``) passed setup in every
  mode and hold in func and capture (+1.8 ps at FF), and missed hold by
  0.2 ps at FF in shift mode from ``scan_in[27]`` into ``g_lockup[11]``.
- The project's checks on R4: hold buffers 2.29% of the cell area, 0 SLVT
  cells, 16 chains of 990 to 991 flops (run K4); skew 25.0 ps (group 0) and
  64.4 ps (all ``clk`` registers) at SS, stagger at least 436.3 ps at SS and
  219.8 ps at FF, head-latch margin +509.9 ps (run K5).

6 Bump plan on layout R4
========================

The currents of run C18 show where the top's drop lay. Sign-off ties each
partition's 22 M6 supply pins a net to one node, and the pins took 3.0 to
6.5 mA each, the most where an M8 strap of the net passes close to the pin.
From each pin's middle the current climbs a 28-cut V6 array to the M7 strap
beside the center line and runs along it to the nearest M8 strap of its
net: 0.2 to 2.7 mV on most pins. The worst top cell away from the
partitions stood at 1.47% (10.3 mV), so most of the 18.6 mV at the
partitions lay in M8 and M9 between their center lines and the bumps, whose
columns stood 25 um to either side of those lines.

- The bump plan had fitted nine columns (the die is 499.392 um wide). It now
  holds as many bumps as have their whole 16 um pad inside the die, still
  centered: ten columns and seven rows, 35 VDD and 35 VSS bumps, with a
  column 0.15 um from each partition column's center line. The M9 straps
  keep their place, since the grid moves by four strap pitches; the power
  grid stage of R4 gives the same ``5_pdn.odb``, byte for byte, once the M9
  offset is rounded to the database grid in the script (it falls on half a
  nanometer).
- Each M9 strap under a pad gets a feed point every 2 um along the pad,
  eight in all, where it had three, 6 um apart.

Both were judged by sign-off on layout R4 with the new
``signoff/jdir_top.power.toml`` (``signoff run signoff/jdir_top.toml --only
power,ir``):

======  ==================  =========  =========  ========================
Run     Bump plan           VDD        VSS        Feed points a net
======  ==================  =========  =========  ========================
C18     9 x 7, 3 a strap    2.659%     2.449%     288 VDD, 279 VSS
C24     10 x 7, 3 a strap   1.863%     1.443%     315
C25     10 x 7, 8 a strap   1.674%     1.375%     840
======  ==================  =========  =========  ========================

All three read 428.87 mW. The worst point of run C25 is ``u_bank3`` for VDD
and ``u_bank0`` for VSS, within the 1.8% share, and the ``ir`` item passes.

Further runs on layout R4 and its build:

- Run C21 (``signoff run signoff/jdir_bank.toml -j 3 --record``) is the
  partition's whole sign-off on the partition build that the top's build
  merged: SIGNOFF PASS, 26 checks passed, with the figures of run C13.
- Run C22 (``--only levels`` at the top) finds that run for the partition's
  GDS, and the ``levels`` item passes.
- Run C23 (``--only clocks -j 3``) had finished the audit of func mode and
  was in shift at FF and capture at SS after 44 minutes when the machine
  shut down; it gave no result.
- Run C26 (``--only grid``, bump plan of run C24) passed 7 of 7 items.
- Runs C27 (``--only grid`` with the committed plan), C28 (IR at the shift
  run's power) and C29 (early sign-off on the placed top) were cut off by
  the same shutdown, together with the build of layout R4.
