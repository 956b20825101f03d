.. ===========================================================================
.. top-route.rst : routed top, trials T4 to T9 and run R3
.. ===========================================================================

==========================================
Trials T4 to T9 and run R3: routed top
==========================================

1 Starting point
================

Trial T4 is ``make LEVEL=jdir_top THREADS=8 grt`` on commit 7b328e6, in a
clean build that placed and routed the partition first. Its global route
overflowed by 11,415 tracks in 6,172 gcells and left a worst setup slack of
-250.2 ps at SS. Three causes were found in its reports.

- The partition views carry the partition's own tree, whose registers sit
  209.4 ps (SS) and 124.1 ps (FF) behind the ``clk`` pin, as a mean of early
  and late arrival on the routed partition. The top's tree put its own
  registers and the partition pins at the same arrival (359.7 ps against
  306.7 ps at SS), so every path out of a partition arrived about 200 ps
  late. After the tree the worst path ran from ``u_bank0/inv_valid[0]`` into
  ``g_rsp[3]`` at -174.8 ps.
- Repair at global route buffered 20,928 nets over and into the partitions
  against crosstalk (22,472 buffers, RSZ-9972), which no limit of the
  specification asks for, and took the top from 83,235 to 107,515 cells.
- The overflow was horizontal and lay within 50 um of the die's center over
  the whole height of the spine. Its densest column was the pass-through
  strip, 5.2 um wide, which held the 1,088 pass-through flops and some 1,900
  buffers, most of them hold buffers of the ``pt_in`` inputs.

2 Fixes
=======

The flow now does the following at the top.

- The ``cts`` stage puts a chain of ``BUFx2`` (LVT) cells between the group 0
  multiplexer and its tree until the mean arrival of the top's registers at
  SS lies ``BANK_CLOCK_LATENCY_SS`` behind the mean of the four partition
  pins. Nine cells were needed, and the residue was 2.4 ps at SS and 15.5 ps
  at FF, with the partition's registers later.
- ``CROSSTALK_REPAIR = 0`` turns the crosstalk buffering of repair off in
  every stage of the top. The partition keeps it.
- The spine takes 52% of the M4 and M6 tracks for the bus and the partition
  ports, in place of 60%, which makes it 111.78 um high in place of 96.66.
- The pass-through strip is sized for its flops at 35% density (10.31 um),
  so that the hold buffers of the inputs stand beside their flops.
- Global routing keeps 20% of M4 and M6 in reserve, in place of 25%.
- The east register file is shifted by 32 nm, so that its pins lie between
  two M5 tracks as those of the west one do. With an M5 track through the
  middle of each east pin, the router dropped a via on every pin and left 344
  of its 353 violations along that pin edge.
- Hold repair at global route aims 10 ps over the uncertainty, in place of
  5 ps.
- After detailed routing the top's ``drt`` stage repairs hold on the
  extracted wires if any end misses, to 2 ps over the uncertainty, destroys
  the wires of every net of an added, resized or moved cell and routes them
  again. In R3 it added 101 buffers and routed 486 nets again, with no
  violation left.
- The GDS merge takes each macro that is a level of the design from that
  level's own GDS, so ``final.gds`` holds the routed partition in full.
- The route reserve, the hold margin and the crosstalk setting have their
  defaults in the platform include. Without them the top's values reached
  the partition's build through the environment, outside its stage keys. A
  clean build of commit f34c077 routed the partition with the top's 10 ps
  hold margin and 20% reserve, and its top then missed setup by 42.6 ps
  after routing.

The trials are given in the following table, with the figures after repair
at global route. The overflow is that of the first global route, against
the reserve.

=====  ===============================================  ==========  =========  ==========  =========  =======  ==========
Trial  Change                                           Overflow    WNS SS     TNS SS      Hold FF    Cells    Router
                                                        (tracks)    (ps)       (ps)        (ps)                violations
=====  ===============================================  ==========  =========  ==========  =========  =======  ==========
T4     Commit 7b328e6                                   11,415      -250.2     -310,797    +1.0       107,515  not run
T5     Group 0 delay, no crosstalk buffering, 52%       2,031       -43.3      -754        +0.3       85,851   not run
T6     T5 with a placement density of 0.70              4,029       -8.2       -16.7       -3.6       85,620   not run
T7     T5 with the strip at 35%                         577         -14.1      -61.8       +5.0       85,274   not run
T8     T7 with 20% reserve on M4 and M6                 362         -12.3      -32.0       -0.0       85,274   353
T9     T8 with the east pins moved, 10 ps hold margin   528         -16.6      -67.1       -0.5       84,158   0
=====  ===============================================  ==========  =========  ==========  =========  =======  ==========

A scratch run of the ``grt`` stage on the tree of T4 with crosstalk
buffering off, and nothing else changed, left 8,239 tracks of overflow,
-150.7 ps and 84,520 cells. T6 spread the logic and gained slack, but its
overflow doubled at the center, so the density stayed at 0.85. After
detailed routing T8 held setup (0.0 ps) but missed hold at FF by 10.2 ps,
on ``scan_in`` ports into the lockup latches, and T9 by 2.2 ps on one of
them (``scan_in[29]`` into ``g_lockup[13]``). Run R3 is T9 with the hold
repair after routing.

3 Results
=========

Run R3 is ``make LEVEL=jdir_top THREADS=8 final`` on commit 2f677a6 in the
same build, whose stages up to ``grt`` are those of T9. Each stage ran on 8
threads. The figures are given in the following table, in the flow's merged
mode, on estimated wires after ``cts``, global routes after ``grt`` and
extracted wires after ``drt`` and ``final``.

=======================  ==========  ==========  ==========  ==========
Figure                   After cts   After grt   After drt   After final
=======================  ==========  ==========  ==========  ==========
Worst setup slack, SS    -33.8 ps    -16.6 ps    0.0 ps      0.0 ps
Total negative slack     -1,982 ps   -67.1 ps    0 ps        0 ps
Worst setup slack, FF    0.0 ps      0.0 ps      0.0 ps      0.0 ps
Worst hold slack, SS     +5.4 ps     +21.8 ps    +19.1 ps    +19.1 ps
Worst hold slack, FF     +5.1 ps     -0.5 ps     +3.3 ps     +3.3 ps
Hold buffers             304         3,555       3,656       3,656
Share of cell area       0.18%       2.01%       2.06%       2.06%
Cells                    81,935      84,158      84,259      84,259
Utilization              74.4%       74.5%       74.5%       74.5%
Overflow                 n/a         528 tracks  n/a         n/a
Router violations        n/a         n/a         0           0
Antenna violations       n/a         n/a         n/a         0
=======================  ==========  ==========  ==========  ==========

The worst setup slack of 0.0 ps is that of lockup latches that borrow time.
The routed report holds these lines::

    worst_setup                      -0.0 ps
    tns                               0.0 ps
    hold_ss                          19.1 ps
    hold_ff                           3.3 ps
    antenna_violations                  0
    drc_violations                      0

A clean clone of commit 1a1f059, built from nothing in another folder with
``make LEVEL=jdir_top THREADS=8 final``, gave the partition's reports of
run R2 and the same reports as R3 at every stage from ``cts`` to ``final``.

The merge log reads ``merge_gds: jdir_bank taken from
build/jdir_bank/jdir_bank.gds`` and ``merge_gds: 461 cells, top jdir_top``.
The die is 499.39 x 353.70 um. Detailed routing took 65 s and the repair
and second route after it 4 s.

The clock arrivals of R3 were read on the extracted ``13_final.odb`` in a
scratch session, with the flow's 5% derates, early and late. The partition's
registers were taken at their pin's arrival plus 185.8 to 242.0 ps at SS and
109.7 to 143.9 ps at FF, the range of its own routed report. The figures are
given in the following table. The nominal columns remove the derates from
each end (early over 0.95, late over 1.05).

====================================  ===========  ===========  ===========  ===========
Figure                                SS derated   SS nominal   FF derated   FF nominal
====================================  ===========  ===========  ===========  ===========
Group 0 registers, spread             93.8 ps      46.4 ps      58.9 ps      31.8 ps
All ``clk`` registers, spread         117.4 ps     71.2 ps      63.5 ps      36.5 ps
Shift gap, group 0 to 1               353.3 ps     424.1 ps     173.9 ps     213.2 ps
Shift gap, group 1 to 2               295.5 ps     414.6 ps     142.4 ps     206.1 ps
Shift gap, group 2 to 3               233.3 ps     401.5 ps     113.6 ps     201.8 ps
Shift gap, group 3 to 4               151.0 ps     367.6 ps     75.6 ps      188.0 ps
====================================  ===========  ===========  ===========  ===========

Shift hold from the group 4 lockup latches into ``u_bank3`` had 544.7 ps of
slack at SS.

4 Open points
=============

- Global routing still ends with 528 tracks of overflow in 439 gcells, one
  track in 360 of them and two to four in the rest, on M2, M4 and M6 within
  75 um of the center of the spine. The router put 1.6% of the die above what
  detailed routing can fill. Detailed routing of T9 and R3 was clean all
  the same. The least was 362 tracks in T8, which differs from T9 only in
  the east register file's place and the hold margin. A lower placement
  density moved the overflow rather than removing it (T6).
- The project's clock check (run K3), which takes each partition's
  registers through the clock tree delay of its view, measures 218.0 to
  225.0 ps between groups at FF and passes every skew and stagger target.
  The scratch measurement above differs from it in the partition's range.
  By that measurement the shift gap from group 3 to group 4 is 188.0 ps at FF without derates,
  against the specification's 200 ps, and the gaps from group 1 to 3 are
  only 2 to 6 ps above it. They are set by the stagger chain, whose step is
  about 239 ps at FF in this layout against 258.7 ps in the specification's
  derivation, and by the partition's own skew. The delay of group 0 does not
  enter them. With derates on the whole chain every gap at FF is below
  200 ps.
- The spread of group 0 is 93.8 ps at SS when the early and late derates are
  both counted, against 60 ps. Without them it is 46.4 ps.
- The arrivals above are the flow's own estimate with the partition taken
  from its report. Flat timing of the top with the routed partitions (run
  F3) and the whole sign-off (runs C6 and C7) ran later on the R3 layout,
  and are recorded in the run records of the final-layout checks and of
  the whole sign-off.
- The measurement session is a scratch script and is not part of the flow.
- The antenna check of the ``final`` stage found nothing, but the kit has no
  antenna rules (layout flow, section 9.4), so it cannot find any. The
  ``final`` stage fills the rows with filler cells. The flow has no metal
  fill, and its checks hold no density rule.
- The layout tool's own command behind ``CROSSTALK_REPAIR = 0`` is kept in
  ``tools/flow.mk``. The tool notes in ``tools/README.rst`` do not list it
  yet.
- Repair at global route adds 3,251 hold buffers, most on the ``pt_in``
  inputs. The port budgets count from the registers' mean arrival, about
  500 ps at SS after the group 0 delay, and the early and late derates on
  that latency take about 50 ps of every input's hold.
- The scan ports of the chains of groups 1 to 4 reach the lockup latches
  with no setup margin in the flow's merged mode: the latches borrow, and
  the worst setup slack stays at 0.0 ps.
