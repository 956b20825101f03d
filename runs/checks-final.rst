.. ===========================================================================
.. checks-final.rst : equivalence, flat timing and final-layout checks
.. ===========================================================================

=========================================================
Runs E1 to K2: equivalence, flat timing and final layouts
=========================================================

These runs check the last netlists of the layout against the RTL, time the
top flat with the four copies of the routed partition, and hold the final
DEFs to the floorplan and cell-share targets. The checks are those of commit
8cb6a8e, and ran on the layouts of commit 7b328e6. Their inputs were
the routed partition of that tree (``13_final.odb``, ``final.v``,
``final.def``), its placed top (``9_dpl.odb``), and the routed top of run
R3 (commit 3a16c8e, whose RTL, constraints and partition views equal those
of the tree). The routed top was taken from its own build folder through
``EQUIV_BUILD``, ``TOP_BUILD`` and ``FINAL_BUILD``. The runs are given in
the following table. All used 4 threads.

=====  ==========================================  ===============================
Run    Check                                       Input
=====  ==========================================  ===============================
E1     equivalence with the RTL                    routed partition, placed top
E2     equivalence with the RTL                    routed top (R3)
F1     flat timing                                 placed top, estimated wires
F2     flat timing                                 routed top (R3), extracted
K1     final DEF against floorplan and shares      routed partition
K2     final DEF against floorplan and shares      routed top (R3)
=====  ==========================================  ===============================

1 Equivalence (runs E1 and E2)
==============================

1.1 Method
----------

``make check-equiv`` compares the last netlist of a level with the RTL:
``final.v`` of the routed database where it exists, or else the stitched
netlist written from ``9_dpl.odb``. The reference is the RTL as synthesis
reads it, written flat and not optimized. The synthesis script is run again
with its inner stages written, and these guide the checker without being
trusted by it. The stages are written again only when the RTL, the script,
the settings or the constraints change. The run led to a netlist equal to
``1_synth.v`` at both levels, so the stages describe the flow's own
synthesis.

The comparison is one-way from a reset (each power-up of the netlist acts as
one of the RTL), with registers free to be merged or moved. Scan is compared
in functional mode. At the partition ``scan_en`` is held at 0. At the top the
scan enable comes from the test register, so the ``SE`` pins of the scan
flops are tied low in the checked copy of the netlist, and their wiring is
left to the scan flush. ``scan_out``, which the layout drives from the chain
tails, is left out at both levels, and tap cells, which have no pins, are
removed. At the top the partitions and the register files are boxes compared
at their pins, with the partition read from its Liberty view as synthesis
reads it. With three clocks at the top the guard against new pulses on
clocks and resets is off, so glitches are not looked for there.

1.2 Results
-----------

The verdicts are given in the following table. The time is that of the
checker alone. Writing the stages took 10 s at the partition and 16 s at
the top, once.

=====  =========  =========================================  ==========  ===========
Run    Level      Netlist                                    Verdict     Time
=====  =========  =========================================  ==========  ===========
E1     jdir_bank  ``final.v`` (routed)                       equivalent  15 to 16 s
E1     jdir_top   stitched, from ``9_dpl.odb`` (placed)      equivalent  18 to 26 s
E2     jdir_top   ``final.v`` (routed, R3)                   equivalent  19 s
=====  =========  =========================================  ==========  ===========

The partition's verdict line reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; the run starts from a reset, 2 ticks of clk

At the top the checker applies ``rst_n`` and ``tap_reset`` together and
counts no clock tick during the reset. The first top run named the partition
as an RTL box, while the synthesis stages take it from its view. The checker
could then read no stage ("jdir_bank is defined nowhere") and ended
undecided after 519 s. With the partition taken from its view at both ends,
the proof took 26 s.

1.3 Self-test
-------------

``make check-equiv-selftest`` runs the check on four bad inputs at each
level. The changed gate is the NAND2 nearest an output port, found backwards
through the data pins of flops, turned into a NOR2. The cases and their
results are given in the following table, for the partition's ``final.v``
and the placed top.

============================  ===================  ================  ================
Case                          Expected             jdir_bank         jdir_top
============================  ===================  ================  ================
One gate changed              not equivalent       fails, 284-310 s  fails, 164-184 s
Budget of 2 s                 undecided, no pass   fails, 2 s        fails, 2 s
Netlist missing               netlist not found    fails             fails
Netlist cut after 40 lines    refused              fails             fails
============================  ===================  ================  ================

On the routed top (E2) the self-test passes as well, with the changed gate
found in 179 s.

A first choice of gate, a NAND2 on the data pin of a flop deep in the
partition's SRAM write path, had found no difference after 8 minutes and was
stopped. That change is observable only through an SRAM write and a later
read, and the checker's search had not reached it. The gate nearest an
output is found within the run time above.

2 Flat timing (runs F1 and F2)
==============================

2.1 Method
----------

``make check-flat-timing`` links the top's netlist with four copies of the
partition's ``final.v``. Each copy reads the partition's SPEF, extracted
from ``13_final.odb`` with the flow's extraction rules (74,562 nets). The
routed top is extracted the same way and timed with propagated clocks. The
placed top is estimated from its placement, as the placement stages time it,
with ideal clocks. Each mode (``func``, ``shift``, ``capture``) is timed with
the top's SDC at SS and at FF. A session fails if a cell has no Liberty, if
a driver with loads has no parasitics, or if slack falls under the limit.
The routed top is held to zero slack. The placed top is held to -45 ps of
setup, its placement target in the README's targets table, and its hold is
not judged, because hold is repaired after the tree. The drivers left
without parasitics (344 placed, 116 routed) are unread input bits, unloaded
adder carries and register-file outputs, and tie cells.

2.2 Results
-----------

The figures are given in the following table, in ps.

=====  =======  ======  =========  ==========  =========  ============
Run    Mode     Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
=====  =======  ======  =========  ==========  =========  ============
F1     func     SS      -73.2      -548.4      +34.9      0
F1     func     FF      0.0        0           -1.2       -7.4
F1     shift    SS      +144.1     0           +32.9      0
F1     shift    FF      +214.8     0           -3.2       -42.3
F1     capture  SS      -73.2      -563.7      +34.9      0
F1     capture  FF      0.0        0           -1.2       -7.4
F2     func     SS      -35.2      -518.8      -0.8       -0.8
F2     func     FF      0.0        0           -2.2       -3.6
F2     shift    SS      +113.5     0           -1,889.0   -2,249,653
F2     shift    FF      +225.0     0           -956.7     -1,159,921
F2     capture  SS      -35.2      -518.8      -0.8       -0.8
F2     capture  FF      0.0        0           -2.2       -3.6
=====  =======  ======  =========  ==========  =========  ============

The setup WNS of 0.0 at FF is a lock-up latch that borrows (``scan_in[16]``
to ``g_lockup[0].u_latch.u_cell/D``). The worst paths are given in the
following table.

=====  ===================  ==========================================  ===================================================
Run    Check                From                                        To
=====  ===================  ==========================================  ===================================================
F1     setup, func SS       ``u_bank0/inv_valid[0]`` (QN)               ``g_tx[0].u_tx_port.credit[2]`` (D)
F1     hold, func FF        ``u_outstanding_table.write_record[125]``   ``u_outstanding_table.g_half[1]`` register file
F2     setup, func SS       ``u_pass_through.pt_out[572]`` (QN)         port ``pt_out[572]``
F2     hold, func FF        port ``scan_in[27]``                        ``g_lockup[11].u_latch.u_cell/D``
F2     hold, shift SS       ``u_reset_sync.bank_rst_n[3]`` (QN)         ``u_bank3/g_subbank[1].u_subbank.u_inv_queue``
=====  ===================  ==========================================  ===================================================

In F1 the setup path is the one of run P4, from the partition's
invalidation output through four repeaters (a BUFx6f and three BUFx12f) and
19 logic levels of the egress credit control. Its arrival is 923.9 ps
against 850.7 ps required. The flow's own report of the same placed top
(``9_dpl.rpt``) gives 923.1 ps on that path, so the flat view and the
partition's view agree within 1 ps.

In F2 the output budget of ``pt_out`` counts from the mean clock arrival,
which the flat netlist takes over the partitions' registers too (412.9 ps at
SS), while the pass-through flop is clocked at 511.9 ps. The 99 ps between
them is what the path misses by. The flow's merged mode, which sees the
partitions through their views, reported setup 0.0 and hold +19.1 ps (SS)
and +3.3 ps (FF) on the same layout.

The shift hold miss comes from the constraints. The false paths from group
0 into the partitions name the partitions' input pins as endpoints (``-to``).
In the flat netlist these are hierarchical pins, and the timer drops the
exception::

    [WARNING STA-3440] jdir_top.sdc line 201, set_false_path: no path can end
    at 'u_bank0/cfg_inject_valid' or at 627 more of the list.

The functional paths from group 0 into the partitions, which the stagger
makes about 1 ns short at FF, are then timed for hold. In a scratch session
with the same exception written with ``-through``, shift hold came to
+20.7 ps at SS and +3.1 ps at FF. Written so in the constraints, the
exception removed the same paths with the partition as a macro, but the
early sign-off's exception check then found that it matched no path, so the
constraints keep ``-to``. The flat-timing script instead gives each false
path that ends at hierarchical pins with ``-through`` while it reads the
constraints, and prints how many it changed (one in shift mode, none in
func and capture). Run F3 on the same layout as R3 gives exactly the shift
figures above. Func and capture stay as in F2.

2.3 Self-test
-------------

``make check-flat-timing-selftest`` passes on the inputs of F1 and of F2.
It sees a session fail on a missing top SPEF, a missing partition netlist, a
cell without Liberty, a partition SPEF cut in half, a partition SPEF without
one net, a setup or hold limit above the slack, and a partition module that
is renamed, and it sees the figures written before a limit fails. Since run
F5 it also sees a session fail on a missing reference file, on a reference
pin that the flat netlist lacks and on a reference file without ``clk``, and
the reference session fail on a partition view without its macro flag
(section 2.4).

2.4 Port budget references (runs F4 and F5)
-------------------------------------------

The port budgets of the top count from ``at_mean_arrival``, the register
whose clock arrival is nearest the mean over every register of the clock.
In the top's own timing and in sign-off each partition is a block behind
its Liberty view, so the mean covers the top's registers alone. Flat, the
partitions' registers join it, and the reference moves into a partition.
Run F4 is the check of commit 268d8b8 on the layouts rebuilt on main at
commit 187b1a9, and it repeats both misses of F3 on other bits. The
reference pins of ``clk`` are given in the following table (arrival early
and late after the clock edge, in ps). ``tck`` and the shift-mode
``shift_g0`` keep the same pin both ways.

======  ===================================================================  ==============  =====
Corner  Reference pin                                                        Arrival         Mean
======  ===================================================================  ==============  =====
SS      flat: ``u_bank2/g_subbank[1].u_subbank.u_request_queue.ring[240]``   412.9 : 477.9   445.4
SS      top alone: ``u_outstanding_table.g_half[0].u_done.storage[1][27]``   436.4 : 507.7   472.1
FF      flat: ``u_bank0/g_subbank[1].u_subbank.u_pipe.w_region_word[61]``    245.3 : 282.2   263.7
FF      top alone: ``u_request_crossbar.req_data[385]``                      252.3 : 290.8   271.5
======  ===================================================================  ==============  =====

Both misses follow from the moved pin. On ``pt_out[819]`` at SS the data
arrives at 908.4 ps in both cases. Flat, the output is required at 848.9 ps,
from the partition's register with 8.5 ps of reconvergence credit, since
that register shares only the port buffer with the launching flop. The top
alone requires it at 916.6 ps, with 52.8 ps of credit through the group 0
tree, and the path meets setup by 8.2 ps. On ``scan_in[24]`` into
``g_lockup[8]`` at SS the input launches 23.5 ps later from the top's pin
and hold goes from -0.8 ps to +22.7 ps. At FF ``scan_in[27]`` into
``g_lockup[11]`` goes from -2.1 ps to +5.0 ps in the same way.

The constraints are not changed, because every stage of the top is keyed on
them. A session of the top alone (``tests/flat_timing/top_reference.tcl``)
links the top's netlist with the partition's Liberty view of the corner,
reads the top's SPEF and the mode's constraints, and notes the reference
pin of every port delay. The flat session then reads the constraints with
that pin in each delay that has one, prints both pins, and fails when a
pin is not found, a clock has no noted pin, or no delay is replaced. Run
F5 is the check of commit c98bc4d on the same layouts. Its figures and
those of F4 are given in the following table, in ps.

=====  =======  ======  =========  =========  =========  =========
Run    Mode     Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
=====  =======  ======  =========  =========  =========  =========
F4     func     SS      -59.5      -579.2     -0.8       -0.8
F4     func     FF      0.0        0          -2.1       -3.2
F4     shift    SS      +113.5     0          +20.7      0
F4     shift    FF      +225.0     0          +3.1       0
F4     capture  SS      -59.5      -579.2     -0.8       -0.8
F4     capture  FF      0.0        0          -2.1       -3.2
F5     func     SS      0.0        0          +22.7      0
F5     func     FF      0.0        0          +5.0       0
F5     shift    SS      +113.5     0          +20.7      0
F5     shift    FF      +225.0     0          +3.1       0
F5     capture  SS      0.0        0          +22.7      0
F5     capture  FF      0.0        0          +5.0       0
=====  =======  ======  =========  =========  =========  =========

The setup WNS of 0.0 in F5 is the borrowing lock-up latch of section 2.2.
The reference session runs the same timer as the flat session, not
sign-off's own, so the pin it notes has not been compared with the one that
sign-off takes. The check now takes 2 minutes 47 seconds, against 2 minutes
15 seconds for F4 on the same machine.

3 Final-layout checks (runs K1 and K2)
======================================

``make check-final`` runs the share and floorplan checks on a level's
``final.def``. Fillers (351,007 in the partition, 1,448,371 at the top)
count neither as cells nor as used area. Every item passes, with the
figures of the following table.

==========================  ===========================  ===========================  ==================
Item                        K1, jdir_bank                K2, jdir_top                 Limit
==========================  ===========================  ===========================  ==================
SLVT cells                  0 of 73,610                  0 of 84,259                  at most 25%
Hold buffers                790, 0.54% of cell area      3,656, 2.06% of cell area    under 7%
Utilization                 61.9% of the core            22.6% of the spine's rows    63%, 85% (flow)
SRAM keep-outs              0 cells within 1.08 um       0 cells within 1.08 um       none
Ports on their edge         513 of 513                   3,891 of 3,891               all
Channels                    n/a                          4.32 um, 4.32 um             12 um
Scan chains                 12, 902 to 903 flops         16, 990 to 991 flops         5%, 1,100
Scan flops on chains        10,829 of 10,829             15,843 of 15,843             all
Signal layers               none above M6                none above M7                M6, M7
==========================  ===========================  ===========================  ==================

The floorplan and share self-tests pass on their own cases.

4 Run times
===========

The run times of the checks and self-tests, run one after another on 4
cores with the placed top, are given in the following table. Together they
took 9 minutes 49 seconds, which a CI run gains. With the routed top, flat
timing took 1 minute 26 seconds and the top's final-layout check 33 seconds.

==============================================  ==========
Command                                         Time
==============================================  ==========
``make LEVEL=jdir_bank check-equiv``            16 s
``make LEVEL=jdir_top check-equiv``             21 s
``make LEVEL=jdir_bank check-final``            15 s
``make check-flat-timing``                      44 s
``make LEVEL=jdir_bank check-equiv-selftest``   4 min 52 s
``make LEVEL=jdir_top check-equiv-selftest``    2 min 50 s
``make check-flat-timing-selftest``             27 s
``make check-floorplan-selftest``               3 s
``make check-shares-selftest``                  1 s
==============================================  ==========

5 Misses and open items
=======================

- Flat timing of the placed top misses its setup limit in ``func`` and
  ``capture`` at SS (-73.2 ps against -45 ps, F1). The routed top passes
  since its port budgets count from the top's own reference pins (F5). Its
  misses on ``pt_out`` and ``scan_in`` in F2 to F4 came from the reference
  moving into a partition, and the shift hold miss of F2 (1,889 ps at SS)
  is gone since F3.
- At the top the scan flops' ``SE`` pins are tied in the checked copy, so
  equivalence says nothing about the scan enable's wiring.
- The equivalence self-test finds a changed gate near an output. A change
  seen only through an SRAM write and read was not found within 8 minutes.
- Runs E2, F2 and K2 read the routed top from its own build folder. F3
  read the top built in place from the committed flow.
