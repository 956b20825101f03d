.. ===========================================================================
.. integration.rst : placing Jacobsite-DIR on the I/O die
.. ===========================================================================

===========================
Jacobsite-DIR integration
===========================

Jacobsite-DIR is placed on the I/O die as one hardened block, ``jdir_top``,
built for ASAP7 at 1.1 GHz. It holds four copies of the partition
``jdir_bank`` about a spine that runs the full width, takes its supply from
bumps over its whole outline and has its signal pins on all four edges. The
ports, flit formats and registers are those of the Jacobsite-DIR interface,
and the derivations behind the figures below are in the Jacobsite-DIR
specification.

Figures measured on a layout are those of run G5, ``make signoff`` on a
clean clone of commit 270bcb7, unless another run is named. The status
table of the Jacobsite-DIR README (section 1) gives the others.


1 Outline and pins
==================

1.1 Outline
-----------

The outline is given in the following table. Coordinates are in um from the
lower-left corner of the die, which is the block's origin. The south
partitions are mirrored about the x axis (``FS`` in the DEF), so that every
partition's pins face the spine.

==============================  ================================================
Quantity                        Value
==============================  ================================================
Die                             538.272 x 336.420 um, 181,085 um2, 1.60:1
Core                            (2.160, 2.160) to (536.112, 334.260)
Margin, core to die edge        2.16 um on every edge, holding the pins
Partition                       264.816 x 110.160 um
``u_bank0`` (NW)                (2.160, 224.100), R0
``u_bank1`` (NE)                (271.296, 224.100), R0
``u_bank2`` (SW)                (2.160, 2.160), MX
``u_bank3`` (SE)                (271.296, 2.160), MX
Spine                           y 112.320 to 224.100 (111.78 um), full width
Channel between partitions      x 266.976 to 271.296 (4.32 um), wires only
==============================  ================================================

The sizes are derived in the Jacobsite-DIR specification, sections 9.1 and
9.2.

1.2 Pin map
-----------

The pins are grouped by edge as in the following table. Every pin sits on
the die edge, on every second track of its layer.

=====  ============================================  =====  =========  ==================================================
Edge   Ports                                         Pins   Layer      Place
=====  ============================================  =====  =========  ==================================================
North  ``rxN_flit``, ``rxN_valid``, ``rxN_credit``,  1,576  M7         About 252 um at the middle, x 143.2 to 395.2
       ``txN_flit``, ``txN_valid``, ``txN_credit``
West   ``pt_in``                                     1,088  M4 and M6  Spine, y 113.4 to 223.0, bit 0 southmost
East   ``pt_out``                                    1,088  M4 and M6  Spine, each bit at the height of its ``pt_in`` bit
South  ``clk``, ``shift_clk``, ``tck``, ``rst_n``    4      M7         In the channel, x 268.3 to 270.0, in that order
South  ``tap_capture``, ``tap_reset``,               4      M7         West of the channel, x 256.3 to 264.7
       ``tap_select``, ``tap_shift``
South  ``tap_tdi``, ``tap_tdo``, ``tap_update``      3      M7         East of the channel, x 274.2 to 281.5
South  ``scan_in``, ``scan_out``                     128    M7         x 7.0 to 251.0 and x 287.3 to 531.3
=====  ============================================  =====  =========  ==================================================

Each chiplet's channels take one eighth of the north span, chiplet 0 at the
west end. Within an eighth the pins run from west to east as ingress flit,
valid and credit, then egress flit, valid and credit. The pins are packed at
the middle because the egress logic sits at the center of the spine, and
their wires run on M7 over the north partitions down to it.

The pass-through bus runs straight across the spine through its flops at
the center, so bit i enters and leaves at the same height. A bit's layer,
M4 or M6, follows its track and is the same on both edges. The DEF of the
top gives it bit by bit.

The scan ports of every chain stand side by side, ``scan_in`` west of
``scan_out``. The west half holds chains 0 to 7, 16 to 27 and 40 to 51, and
the east half chains 8 to 15, 28 to 39 and 52 to 63, each spread along its
half in the order of the chain's stripe (section 8).


2 Layers and blockages
======================

The block uses every metal layer over its outline, as given in the
following table.

========  ==========================================================  ================
Layer     Use in the block                                            Left to the chip
========  ==========================================================  ================
M1 to M6  Partitions' own wiring and grids, top's cells, rails and    None
          straps, pass-through pins (M4, M6)
M7        Top's signals, the only layer over a partition, supply      None
          pairs either side of each partition column's center line
M8        Supply only, 2.0 um horizontal straps, eight a bump pitch   None
M9        Supply only, 2.0 um vertical straps, eight a bump pitch,    None
          fed by the bumps
========  ==========================================================  ================

Signals of the block stay on M1 to M7, and M8 and M9 carry only its supply,
so no layer is left for chip wires across the outline. Chip signals reach
the block only at its edge pins, and the supply enters only through the
bumps of section 3. The block has no supply pins on its edges. The layout
defines no routing blockage for the chip, so the whole outline is to be
kept free of chip cells and wires on M1 to M9.

The flow writes an abstract and timing models for the partition only. For
``jdir_top`` the views are the routed DEF and GDS, the netlist and the
constraints, so a chip-level abstract is to be taken from the DEF with M1 to
M9 blocked over the outline.


3 Bumps and IR drop
===================

3.1 Bump plan
-------------

The bumps stand at 50 um pitch over the whole outline, centered on the die,
with VDD and VSS alternating in a checkerboard. Ten columns, one fewer than
fit, bring a column nearest the partition columns' center lines. The plan
is given in the following table.

==============================  ================================================
Quantity                        Value
==============================  ================================================
Pitch                           50 um in x and y
Grid                            10 columns x 7 rows
Bumps                           35 VDD, 35 VSS
Pad                             16 um
First bump center (VDD)         (44.136, 18.210)
Bump centers                    x = 44.136 + 50 i (i = 0 to 9),
                                y = 18.210 + 50 j (j = 0 to 6)
Net                             VDD where i + j is even, VSS where it is odd
Pad clearance to die edge       36.1 um (x), 10.2 um (y)
M9 straps under each pad        Three of the pad's net, centers at -7.81, -1.56
                                and +4.69 um in x from a VDD pad's center,
                                mirrored for VSS
==============================  ================================================

The M9 straps are offset to this plan, so the chip's bumps must stand
exactly on it. The bump plan is derived in the Jacobsite-DIR specification,
section 9.5.

3.2 IR drop
-----------

Static IR drop is limited to 3% of the supply at 1.25 times the power of the
full-rate lookup workload, and the same at 1.25 times the power of a
random-fill shift run. Static drop is linear in current, so the limit is
2.4% at the run's own power. The drop is counted from the bumps, which
sign-off takes as its sources, so the chip's own drop up to the bumps is
outside these shares. The shares of the two levels are given in the
following table.

=========  =================================  ===========  =============================================
Level      Path                               Share        Measured
=========  =================================  ===========  =============================================
Partition  M6 supply pins to the rails        0.5%         0.248% VDD, 0.243% VSS
Top grid   Bumps to the partitions' M6        1.9%         2.145% VDD, 2.204% VSS (missed, pending)
Block      Bumps to the rails                 2.4%         2.393% VDD, 2.447% VSS (sum of the worst)
=========  =================================  ===========  =============================================

The top's sign-off counts each partition at the power of its own sign-off
of the same layout, 88.26 mW in the workload (its whole run) and 17.75 mW
in the shift run (its shift run), and each register file at 3.0 mW and
0.2 mW. The block draws 433.2 mW in the workload (run G5) and 90.9 mW
in the shift run (run C56). The shares are derived in the Jacobsite-DIR
specification, section 10.2.


4 Clocks
========

4.1 Clock ports
---------------

The block has three clocks, which enter on the south edge. They are given in
the following table.

=============  =========  ==========  =================  ===============  =============================================
Port           Rate       Period      Uncertainty,       Runs in          Driven by
                                      setup / hold
=============  =========  ==========  =================  ===============  =============================================
``clk``        1.1 GHz    0.909 ns    27 / 8 ps          func, capture    The chip's functional clock, stoppable low
``shift_clk``  200 MHz    5.0 ns      150 / 10 ps        shift            The chip's scan clock, stoppable low
``tck``        50 MHz     20.0 ns     150 / 10 ps        every mode       The chip's test controller, asynchronous
                                                                          to ``clk`` and ``shift_clk``
=============  =========  ==========  =================  ===============  =============================================

The rate of ``clk`` holds at SS, 0.63 V and 100 C. ``shift_clk`` must be
high for at least 2.4 ns of each period at the pin (48%), because the
lockup latches at the heads of the partitions' chains open on its falling
edge, and the shift constraints time their hold at that edge. ``clk`` and
``shift_clk`` run up the channel and along the spine to the clock control
at its center, 168.2 um in all, where plain AND-OR multiplexers select each
group's clock. The chip must therefore stop both clocks low, without a
glitch, before any mode change (section 5), and ``clk`` must run while
``rst_n`` is low (section 6). The port budgets of section 7 count from the mean
clock arrival at the block's registers, so the chip's registers at the far
end of a port must be clocked at that arrival. The mean arrival at the
block's ``clk`` registers is 474.9 ps after the ``clk`` pin at SS.

4.2 Shift stagger
-----------------

In shift mode group 0 (the top) takes ``shift_clk`` directly, and groups 1
to 4 (``u_bank0`` to ``u_bank3``) take taps of a delay chain beside the
multiplexers, one step a group. A step is 24 ``BUFx2`` cells, placed as
fixed, abutted columns, and the first step has two more. The earliest shift
edge of group k + 1 must arrive at least 200 ps after the latest edge of
group k, at SS and FF, with and without the 5% OCV derate. The groups are
given in the following table with the offsets that the Jacobsite-DIR
specification, section 6.4, derives for steps of 24 cells.

=====  ===========  ============  =========================  ==============  ================
Group  Level        Shift clock   Tap                        Derived offset  Scan outputs
                                                             (FF, SS)
=====  ===========  ============  =========================  ==============  ================
0      top          ``shift_g0``  ``shift_clk``              0               ``scan_out[15:0]``
1      ``u_bank0``  ``shift_g1``  1 step                     0.30, 0.60 ns   ``scan_out[27:16]``
2      ``u_bank1``  ``shift_g2``  2 steps                    0.59, 1.20 ns   ``scan_out[39:28]``
3      ``u_bank2``  ``shift_g3``  3 steps                    0.89, 1.80 ns   ``scan_out[51:40]``
4      ``u_bank3``  ``shift_g4``  4 steps                    1.18, 2.40 ns   ``scan_out[63:52]``
=====  ===========  ============  =========================  ==============  ================

The least gap between groups is 527.1 ps at SS and 256.5 ps at FF, and
437.5 ps and 213.4 ps with the 5% OCV derate against it.

The scan outputs of group k launch k steps after the group 0 edge, behind
the partition's own clock tree. A group 4 tail launches about 2.75 ns after
the group 0 edge at SS, which leaves about 0.1 ns of the output budget for
the route to the south edge. The chip times every scan output against the
group 0 clock with the budget of section 7, and sign-off lists the scan
outputs of groups 1 to 4 as offset from group 0 by the stagger. Their
least output slack in shift mode is +192.5 ps at SS, at ``scan_out[54]`` of
group 4 (run G5).


5 Modes
=======

The mode is set by the update stage of the block's 8-bit segment of the
chip test register, whose protocol is given in the Jacobsite-DIR interface,
section 5.4. The modes are given in the following table.

=========  ===========  =============  ================  ===============  ======================
Mode       ``scan_en``  ``test_mode``  ``shift_select``  Clock that runs  Group clocks
=========  ===========  =============  ================  ===============  ======================
func       0            0              0                 ``clk``          All on ``clk``
shift      1            1              1                 ``shift_clk``    Staggered taps
capture    0            1              0                 ``clk``          All on ``clk``
=========  ===========  =============  ================  ===============  ======================

A mode may change only while ``clk`` and ``shift_clk`` are both stopped
low. Every change takes these steps:

1. Stop ``clk`` and ``shift_clk``, both low.
2. With ``tap_select`` and ``tap_shift`` high, shift the new mode into bits
   0 to 2 of the segment on ``tck``.
3. With ``tap_select`` and ``tap_update`` high, update the segment on the
   falling edge of ``tck``.
4. Start the clock of the new mode no earlier than the rising edge of
   ``tck`` that follows the update edge.

The changes between modes are given in the following table.

=========================  ================================  ===============  ==================================================
Change                     Bits 0 to 2                       Clock to start   Before traffic or test
=========================  ================================  ===============  ==================================================
Power-up to func           ``tap_reset``, ``tck`` stopped    ``clk``          ``rst_n`` low for 16 cycles
func to shift              1, 1, 1                           ``shift_clk``    None
shift to capture           0, 1, 0                           ``clk``          None
capture to shift           1, 1, 1                           ``shift_clk``    None
shift or capture to func   0, 0, 0, or ``tap_reset``         ``clk``          ``rst_n`` low for 16 cycles, as shift has loaded
                                                                              arbitrary state
=========================  ================================  ===============  ==================================================

While ``test_mode`` is 1 the ``rst_n`` synchronizer is held inactive, so
``rst_n`` has no effect in shift and capture. In func every ``scan_out`` is
held at 0.


6 Resets
========

The block has two resets, given in the following table.

=============  ============  ===================  =======================  ============================  ========================================
Reset          Active        Assertion            Release                  Minimum length                Clears
=============  ============  ===================  =======================  ============================  ========================================
``rst_n``      Low           Asynchronous         Synchronized to ``clk``  16 ``clk`` cycles, with       The coherence domain, then the SRAMs
                                                  in two stages            ``clk`` running               by the reset sweep
``tap_reset``  High          Asynchronous, acts   In step with ``tck``     10 ns, and one ``tck``        The test register's update stage (to
                             with ``tck``                                  period (20 ns) when ``tck``   func) and the ``tap_tdo`` flop
                             stopped                                       runs
=============  ============  ===================  =======================  ============================  ========================================

A fall of ``rst_n`` has cleared every register of the coherence domain at
the fourth ``clk`` edge, and the other twelve cycles of the minimum cover
the partners. ``rst_n`` does not clear the pass-through flops, whose
owner qualifies the bus, nor the test register, so the mode is kept. In a
test mode ``tap_reset`` returns the block to func with arbitrary state, and
``rst_n`` must follow.

From the fourth rising edge of ``clk`` after ``rst_n`` falls, and during
the reset sweep of 256 cycles after its release, no port accepts a flit,
sends a flit or returns a credit. Each partner
resets its channel state from the same ``rst_n`` and must leave reset
before the sweep can end. The initial credits are given in the following
table.

====================  ===============  ================================================================
Channel and class     Initial credits  Rule
====================  ===============  ================================================================
Ingress, request      8                Returned by the block, one pulse a cycle, the first 256 to 320
                                       cycles after ``rst_n`` rises
Ingress, acknowledge  4                Returned by the block with the request credits, one pulse a cycle
Egress                At most 15       Sent by the partner only after it has received the block's first
                                       request credit, because the egress counters start at zero
====================  ===============  ================================================================

The reset behaviour is given in the Jacobsite-DIR specification, section 7,
and the credits in the Jacobsite-DIR interface, section 2.2.


7 Port budgets and drive
========================

The budgets are shares of the period of the clock that times each port, as
given in the following table. An input may arrive up to its share after the
clock edge, and an output leaves its share of the period to the chip. The
hold budgets are 0%, so an input may change at the clock edge and an output
need be held only up to it.

================  ==================================================  ===============  ============  =========  ==============
Interface         Ports                                               Clock            Share         Time       Modes
================  ==================================================  ===============  ============  =========  ==============
Flit channels     ``rxN_flit``, ``rxN_valid``, ``txN_credit`` in,     ``clk``          45%           0.409 ns   func, capture
                  ``txN_flit``, ``txN_valid``, ``rxN_credit`` out
Pass-through bus  ``pt_in``, ``pt_out``                               ``clk``          50%           0.455 ns   func, capture
Test register     ``tap_tdi``, ``tap_capture``, ``tap_shift``,        ``tck``          40%           8.0 ns     every mode
                  ``tap_update``, ``tap_select``, the release of
                  ``tap_reset`` in, ``tap_tdo`` out
Scan              ``scan_in``, ``scan_out``                           ``shift_g0``     40%           2.0 ns     shift
================  ==================================================  ===============  ============  =========  ==============

In the cases that the specification leaves open, sign-off times the flit and
pass-through ports in shift from ``shift_g0`` at their own shares of the
5.0 ns period, and the scan ports in func and capture at 40% of the ``clk``
period. ``rst_n`` is asynchronous and has no budget. Every input, the clocks
and ``rst_n`` included, is timed as driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 10 fF. A weaker driver or a heavier load at a port
lies outside the block's timing.

The pass-through outputs are the tightest outputs. Their path leaves about
0.34 ns, less the clock insertion delay, for the 267 um from the center
flops to the east edge (Jacobsite-DIR specification, section 10.1). The
least output slack in func mode is +46.2 ps at SS, at ``pt_out[708]``
(run G5). The ingress flit inputs feed the sub-bank hash ahead of the
ingress register, and they are the tightest inputs: the least slack from
an input to a flop is +7.1 ps at SS (``rx2_flit[64]``, run G5).


8 Scan chains
=============

The block has 64 scan chains in five groups, one group a stagger step.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are given in
the following table.

=====  ==============  ========  =========  ============  ==============================  ============
Group  Level           Chains    Port bits  Shift clock   Lockup latches                  Pins
=====  ==============  ========  =========  ============  ==============================  ============
0      top             0 to 15   15:0       ``shift_g0``  None                            0 to 7 west,
                                                                                          8 to 15 east
1      ``u_bank0``     16 to 27  27:16      ``shift_g1``  ``g_lockup[0]`` to ``[11]``     West half
2      ``u_bank1``     28 to 39  39:28      ``shift_g2``  ``g_lockup[12]`` to ``[23]``    East half
3      ``u_bank2``     40 to 51  51:40      ``shift_g3``  ``g_lockup[24]`` to ``[35]``    West half
4      ``u_bank3``     52 to 63  63:52      ``shift_g4``  ``g_lockup[36]`` to ``[47]``    East half
=====  ==============  ========  =========  ============  ==============================  ============

Each chain of groups 1 to 4 enters its partition through a ``DLLx1`` lockup
latch in the top, which is transparent while ``shift_g0`` is low and stands
3 um off the partition's edge in front of the partition's scan input pin.
The latch does not invert. Every scan flop is an ``SDFHx1`` to ``SDFHx4``,
whose output is QN, so every flop of a chain inverts and a chain of odd
length returns its input inverted. The chain list written by the layout
flow's stitch stage records the length and polarity of each chain.

A chain holds at most 1,100 flops and the chains of a group are balanced
within 5%. The partitions' chains hold 902 or 903 flops and the top's 1,010
or 1,011. The test register's flops are not on
any chain.


9 Sign-off limits and known weaknesses
======================================

What sign-off leaves out, the known weaknesses and the open faults are
listed in the Jacobsite-DIR specification, section 12. Those that concern
the chip are these:

- The top's sign-off times the partitions by their Liberty views. Timing
  through the partitions is the project's own flat check, and its least
  hold slack is a few ps only.
- The GDS holds the SRAM and register-file cells empty, because the kit has
  no layout of them. LVS takes the register files as black boxes, and no DRC
  or LVS sees inside either macro.
- Power and drop are estimates from the fixed partition and register-file
  figures of section 3.2, without glitch power. The top's drop analysis
  feeds each partition at the middle of its M6 supply pins.
- DRC runs on a share of the die's windows (360 of 1,800 in run C43), one
  set of RC rules serves the slow and fast corners, and the SRAMs and
  register files are timed by typical-only views.
- The pass-through outputs, the group 4 scan outputs and the shift stagger
  gaps at FF keep only small margins, and the hold margin of group 4 at SS
  rests on the fixed placement of the stagger chain and on a ``shift_clk``
  high time of at least 2.4 ns.
- Global routing of the top ends with overflow that detailed routing clears,
  and the post-route repair's setup margin covers an extraction difference
  that was measured, not bounded.

The partition's whole sign-off ends ``SIGNOFF PASS``. The top is not signed
off: the top grid's IR drop stays open (README, section 2).


10 Views
========

``make views LEVEL=jdir_top`` (and ``LEVEL=jdir_bank``) writes the views of
a level from its final database into ``build/views/<level>/``; ``make
signoff`` writes them too. The top's are for the chip, the partition's for
the top, whose layout flow and sign-off read them from there. The files are
given in the following table; ``MANIFEST.txt`` in the same folder lists
each with its stage, corner or mode, size, SHA-256 sum and the commit of
the checkout. Nothing of this folder is committed.

=============================  ===============  ==========================================================
File                           Corner or mode   Content
=============================  ===============  ==========================================================
``<level>.gds``                --               Final layout; the top's holds the routed partitions, and
                                                the SRAM and register-file cells are empty
``<level>.lef``                --               Abstract: outline, pins, and every layer that the level
                                                uses blocked over its whole area (M1 to M9 at the top,
                                                whose M8 and M9 carry its supply; M1 to M6 in the
                                                partition)
``<level>.v``                  --               Final netlist, without fillers and decaps
``<level>.lib``                SS               Timing model of the routed level with its clock tree
``<level>_TT.lib``             TT               The same at TT
``<level>_FF.lib``             FF               The same at FF
``<level>_SS.spef``            SS               Parasitics of the routed wires; the kit has one set of
``_TT.spef``, ``_FF.spef``     TT, FF           extraction rules, so the three hold the same values
``<level>_func.sdc``           func             Constraints of the mode, resolved and written out whole
``_shift.sdc``, ``_capture``   shift, capture   with the clocks propagated
=============================  ===============  ==========================================================

Each Liberty view is written in a session of its own with that corner's
cell and macro views alone, since with several corners loaded the fast view
took the slow clock-to-output. It is taken with the clocks propagated
through the level's own tree on its extracted wires, so its clock-to-output
arcs and input checks carry the insertion delay, from the flow mode's SDC
read without ``set_driving_cell``: the model would otherwise count the
clock port's assumed driver into every arc, and the chip counts its own.
The mode SDCs keep the drivers and loads that section 7 gives.
