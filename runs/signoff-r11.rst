.. ===========================================================================
.. signoff-r11.rst : die of 1.60:1, port buffers, derated stagger, sign-off
.. ===========================================================================

=========================================================================
Runs R8 to R12, T13 to T27, C46 to C52, G1, G2 and K11: the die of 1.60:1
=========================================================================

1 Outline
=========

The routed partition of layout R7 measured 245.376 x 118.800 um and the die
499.392 x 353.700 um (1.41:1). The partition's ``ASPECT_RATIO`` went from
2.1 to 2.42, which gives 264.816 x 110.160 um at the same area (29,172.1 um2
against the 29,200 um2 ceiling) and, with the spine kept at 111.78 um and
the channel at 4.32 um, a die of 538.272 x 336.420 um (1.60:1, 181,085 um2
against 183,000 um2). The derivation is in the Jacobsite-DIR specification,
section 9, and the faults that its review found are DR-22 to DR-30 of the
design review. Layout R8 was the first build of that outline: the
partition routed at 61.9% utilization with setup +1.3 ps at SS in the
router's timing, and the top with 0.0 ps and hold +4.8 ps at FF.

The partition's clock latency behind its ``clk`` pin, which the top's tree
balances against, moves with every new partition layout. It was measured
again on each one with the clock check's arrivals: 202.7 and 120.1 ps (SS,
FF) on R8, 195.6 and 116.1 on R9, 208.2 and 122.9 on R10, and 200.5 and
120.7 on R11, the last in the top's settings.

2 Port buffers
==============

Sign-off's ``electrical`` check found ``rx2_valid`` meeting logic without a
buffer on R8's top (run C46), and 17 partition ports so on R10 (run C47).
Setup repair removes a buffer on a critical path, port buffers included.

- Holding the port buffers dont-touch from placement on (R9's partition)
  left the partition's output ports on the ``BUFx4`` RVT cell that
  ``buffer_ports`` puts there, and setup missed by 0.5 ps in the router.
- Turning off buffer removal in every repair (R9) kept the chains of
  ``load_slew`` buffers that electrical repair builds: the ``test_mode``
  net ran through 38 ``BUFx12f`` in series to the scan-out gates, and setup
  missed by 458 ps.
- Since commit 63b5153 every stage that repairs setup puts back the buffer
  of any port that lost it (``flow/common/port_buffers.tcl``) and repairs
  once more without removal. On R11 that put back 123, 68, 3 and 55 buffers
  in the partition's placement, detailed placement, tree and global-route
  stages, and 1,012, 1,010, 665 and 177 in the top's. The post-route ECO
  removes no buffer.

With the port buffers back, the partition's output-port paths lost 14 ps
from global route to the extracted wires (the partition built at commit
085f412: +10.2 ps at global route, -3.7 ps routed), so since commit 148b035
its global-route repair aims 20 ps over the limit (``ROUTE_SETUP_MARGIN``),
which left +18.3 ps routed (R11).

3 Shift stagger with the derate
===============================

The clock check now judges each gap between stagger groups also with the
5% OCV derate against it: the latest edge of group k late and the earliest
of group k + 1 early, on the parts of the two clock paths below the last
pin they share. On R7 (run T22) the derated gaps at FF were:

=====================  ==========  ====================  ===================
Gap                    Underived   Derated, with credit  Common part credit
=====================  ==========  ====================  ===================
Group 1 after group 0  220.6 ps    174.5 ps              5.2 ps
Group 2 after group 1  222.7 ps    181.2 ps              37.6 ps
Group 3 after group 2  224.2 ps    182.8 ps              69.2 ps
Group 4 after group 3  222.7 ps    181.6 ps              100.7 ps
=====================  ==========  ====================  ===================

At SS they were 345.1 ps at the least. The step had 21 ``BUFx2`` cells,
sized for 240 ps at FF without the derate (specification, section 6.4). At
commit 085f412 each step got 24 cells. On R10 the derated FF gaps came to
211.4 to 217.2 ps, but group 1 after group 0 only to 192.0 ps: the first
step parts from group 0 at the ``shift_clk`` port buffer, so the derate
takes 5% of group 0's whole tree (309 ps late at FF) from that gap, while
the later steps share the chain above them. Two more cells now lead the
first step. On R11 the gaps are:

=====================  ===================  ===================  ===================  ===================
Gap                    FF underived         FF derated           SS underived         SS derated
=====================  ===================  ===================  ===================  ===================
Group 1 after group 0  278.9 ps             230.9 ps             550.9 ps             456.7 ps
Group 2 after group 1  260.9 ps             217.7 ps             535.5 ps             453.9 ps
Group 3 after group 2  258.1 ps             215.0 ps             529.8 ps             448.4 ps
Group 4 after group 3  257.5 ps             214.9 ps             528.4 ps             447.8 ps
=====================  ===================  ===================  ===================  ===================

The longer chain costs the head latch of group 4 at SS: its shift hold
margin fell from +513.5 ps (R7) to +176.1 ps (R11).

4 Global routing
================

Global routing of the top must end with no overflow against the router's
reserve. The map of R8 puts the overflow at x 280 to 320 um and y 150 to
210 um, right of the center in the upper half of the spine, mostly on M4
(131 tracks), M2 (55) and M6 (52). The cells there are the egress side
(549 flops of the response buffers and 392 of the egress ports, with their
multiplexers at 60 to 80% of the rows) and 1,835 repeaters, of which the
pass-through outputs are the largest group: every bit runs from its flop
at the center to the east edge through the same columns. On R10, of the
400 nets most often on an overflowing edge, 121 are local egress logic, 122
pass-through outputs and 74 partition ports. Review finding DR-23 gives
the cause: the spine's track count left out the nets that cross the cut
beside the center besides the bus and the partition ports, which needs
131.8 um of spine, and the area ceiling leaves 3.2 um more at most.

The trials in the following table each changed one thing. None ended
without overflow, and the overflow moved by hundreds of tracks with small
changes of the placement.

=====  ==========================================  ======================  ============
Run    Change                                      Overflow, first and     Base
                                                   after repair (tracks)
=====  ==========================================  ======================  ============
R8     none (density 0.85, reserve 20% M4, M6)     242, 436                R8
T13    placement density 0.70                      270, 171                R8
T14    placement density 0.60                      248, 232                R8
T15    reserve 15% on M4 and M6                    69, 313                 R8
T16    flit pins over 400 um in place of 252 um    523, 554                R8
T21    spine 115.02 um, the most the ceiling lets  242, not run            R9
R10    none                                        156, 127                R10
T23    placement density 0.70                      172, 158                R10
T25    reserve 15% on M4 and M6                    240, 214                R10
T26    global routing without timing weights       161, 731                R11
R11    none                                        622, 1,593              R11
=====  ==========================================  ======================  ============

T15 and T16 already had the 24-cell steps of section 3. Trials T17 to T20,
with a full second global route after repair and with hold repaired to
10 ps in the tree stage, ran on intermediate scripts of section 2 and are
not comparable. The router ends its rounds once every overflowing edge
still has free tracks, and detailed routing then ends with no violation on
every one of these layouts. The miss stays listed in the specification,
section 12.

5 Repeatability
===============

The flow gave the same database byte for byte on every earlier rebuild.
R11 (built in a second checkout) and the top of G1 (a clean clone) are
equal up to the tree stage, but their global-route stages differ from the
start of setup repair: 633 against 1,272 violating endpoints found at the
same worst slack, and 1,593 against 1,729 tracks of overflow at the end.
Trial T27 built the stages from placement to global route again from R11's
inputs and gave R11's database byte for byte. The cause is not found.
Figures of the top in the documents are those of the layout that each run
names.

6 Hold at the ports and flat timing
===================================

The ECO after detailed routing repaired hold only where it missed, to 2 ps.
On G1's layout the top alone had +0.7 ps at FF in the router, and flat
timing of the top with the four routed partitions read -0.7 ps at FF in
shift mode from ``rx4_flit[3]`` into ``g_rx[4].u_rx_port.flit_data[3]``
(run F10), +1.4 ps in func and capture. Since commit f3e306b the ECO
repairs hold at FF to 6 ps wherever it is short of that
(``ECO_HOLD_MARGIN``). Layout R12 then had +8.6 ps at FF in the router, and
flat timing passed in every mode with +6.7 ps at FF in shift and +8.7 ps in
func and capture (run F11).

7 Router and sign-off extraction
================================

The ECO repairs setup to 12 ps at SS because sign-off's extraction read the
long straight port wires over the north partitions up to 10.1 ps later
than the router's on layout R6. On G1's layout the same comparison, the
router's timing of func mode at SS with sign-off's SS parasitics against
its own extraction, over the 154 endpoints within 30 ps of the limit
(lockup latches left out), gives the following.

================================================  ===========  ===========
Endpoint                                          Sign-off     Router
================================================  ===========  ===========
``pt_out[1081]``                                  +14.2 ps     +21.9 ps
``g_tx[3].u_tx_port.credit[2]``                   +22.5 ps     +29.8 ps
``g_tx[3].u_tx_port.credit[3]``                   +18.4 ps     +25.2 ps
``g_tx[3].u_tx_port.ready``                       +29.1 ps     +34.9 ps
================================================  ===========  ===========

Sign-off's parasitics read slack up to 7.8 ps lower and 1.4 ps higher on
average. The least of those endpoints is +10.9 ps with sign-off's
parasitics. The north partitions are 8.6 um lower than on the die of
1.41:1, so the port wires over them are shorter. On G2's layout the same
comparison over 175 endpoints gives up to 11.0 ps lower
(``pt_out[657]``: +25.9 ps against +36.9 ps; ``pt_out[391]`` +13.0 ps
against +23.8 ps) and 1.6 ps higher on average, with +11.0 ps at the least.
The long pass-through output wires now lead, not the credit ports. The
12 ps covers the difference by 1.0 ps on G2, and stays a measured figure,
not a bound.

8 Top grid IR drop
==================

The top's whole run C50 on G1's layout failed ``ir`` at 2.349% (VDD) and
2.490% (VSS) against the 1.9% share, worst at the centers of ``u_bank0``
and ``u_bank3``, where sign-off feeds each partition's 87.9 mW. Eleven bump
columns stood 15.4 um off the partition columns' center lines, which are
269.136 um apart, so no 50 um lattice puts a column over both. The runs on
R12's layout, whose grid is the same, gave the following.

=====  ==============================================  =============  =============
Run    Bump plan                                       VDD            VSS
=====  ==============================================  =============  =============
C50    11 x 7, columns 15.4 um off the center lines    2.349%         2.490%
C51    10 x 7, columns 9.6 um off                      2.136%         2.194%
C52    10 x 6, rows 36.0 um at most from a center      2.298%         2.293%
=====  ==============================================  =============  =============

Ten columns and seven rows are the plan, and the miss stands in
``signoff/pending`` with the figures of C51. On the die of 1.41:1, with ten
columns over the center lines, the same grid dropped 1.674% (run C43).

9 Run G2
========

Run G2 is ``make signoff`` on a clean clone of commit 18a636c, on 15 cores,
from 14:30 to about 16:45. Its partition is byte for byte that of G1 and
C49, and its top was built with the ECO's hold margin and the ten bump
columns. The results are given in the following table.

=======================================  ==========================================================
Step                                     Result
=======================================  ==========================================================
Partition, whole sign-off                ``SIGNOFF PASS``, 29 passed, 1,657 s
Partition, shift-run power and IR        0.038% (VDD), 0.030% (VSS) at 17.57 mW
Top, whole sign-off                      ``SIGNOFF OPEN``, 30 passed, open: ``ir``, 4,543 s
Top, shift-run power and IR              0.422% (VDD), 0.431% (VSS) at 88.51 mW
Own checks on the final layouts          all pass
Own checks' self-tests                   all pass but the clock check's at both levels
=======================================  ==========================================================

The lines of the top's verdict and of its open item were:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1496 s
           fail drop/VDD: 2.1367 % (at most 1.9), 15 mV at u_bank1 (403.704, 279.537)
           fail drop/VSS: 2.1936 % (at most 1.9), 15.4 mV at u_bank2 (134.568, 57.267)
   SIGNOFF OPEN jdir_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

The clock check's self-tests failed because their bad cases were written for
the chain of 84 cells: the fast last step expected 84 cells, and the slow
branch of the partition, made on the largest branch, reached 60.0 ps, the
limit itself. Commit 0f34942 brought both to the 98-cell chain (the fast
step now misses the derated gap, 175.2 ps at FF, and the slow branch is
judged at a limit halfway between the two skews); they pass on G2's build
and in run K11, the CI rehearsal of that commit, which passed 40 steps and
failed none in 42 minutes. A run of ``make signoff`` with every own script
passing at one commit is still to be made.
