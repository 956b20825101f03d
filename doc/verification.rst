.. ===========================================================================
.. verification.rst : testbench, runs and results of jdir_top
.. ===========================================================================

============================
Jacobsite-DIR verification
============================

The top-level testbench ``jdir_tb`` drives ``jdir_top`` (instance ``dut``)
through eight chiplet partner models and checks every flit against a
reference model written from the Jacobsite-DIR interface alone. It overrides
no parameter and writes no file. Inside the block it reaches only the SRAM
and register-file models, through a package that they share with it (section
1.6). Each run is one ``+test`` entry, prints a summary line and ends with
``BENCH PASS`` or ``BENCH FAIL``. The sign-off simulator builds it with
``--binary --timing`` and appends ``+period_ns`` to every run.


1 Testbench
===========

1.1 Files
---------

The testbench consists of the files in the following table, compiled after
the RTL and the macro models of ``tb/macros``. The file order matters,
because each package imports the one before it. Each macro model includes
``tb/jdir_tb_pkg.sv`` itself, so the package is present in every build that
takes a model, with or without the testbench, and its guard keeps the
testbench's own entry from compiling it twice.

===========================  ====================================================
File                         Contents
===========================  ====================================================
``tb/jdir_tb_pkg.sv``        Package ``jdir_tb_pkg``: the register of macro models, their stored words, upsets and clock records, and the SEC-DED code
``tb/jdir_chiplet.sv``       Package ``jdir_chiplet_pkg``: flit builders, the scoreboard interface and the chiplet partner model
``tb/jdir_ref_model.sv``     Package ``jdir_ref_model_pkg``: address hash, the exact directory model and the scoreboard
``tb/jdir_tb.sv``            Module ``jdir_tb``: clocks, the block, the channel driver, the test register driver and the tests
===========================  ====================================================

1.2 Clocks and stimulus timing
------------------------------

``clk`` runs at ``+period_ns`` (0.909 ns by default), ``shift_clk`` at 5.0 ns
and ``tck`` at 20.0 ns with a 3.7 ns offset, so that ``tck`` is asynchronous
to the other two. Each clock can be stopped low. Every input of the block is
given a defined value in its declaration, so it holds that value from time 0
even when the simulator starts the bench's variables at random, as the
gate-level runs do. In particular ``tap_reset`` starts low, so that its first
pulse always has a rising edge. Every run starts with all clocks stopped,
drives ``rst_n`` low 0.5 ns in so that asynchronous resets see an edge,
pulses ``tap_reset`` for 10 ns to force the functional mode from any
power-up state, starts the clocks and holds ``rst_n`` low for 20 more
cycles. No output is judged before ``rst_n`` has been low for 5 cycles.

Channel inputs and ``pt_in`` change one fifth of a ``clk`` period after the
rising edge. The block derives its group clocks from ``clk`` through cells,
and an input changed on the edge itself would be taken one cycle early by
the simulator. Test register inputs change 2 ns after the rising edge of
``tck`` for the same reason. ``rst_n`` changes on the falling edge of
``clk``.

1.3 Chiplet partner model
-------------------------

One partner model sits on each channel and follows the Jacobsite-DIR
interface, section 2. It counts the request and acknowledgment credits that
the block returns and sends only while it holds one of the flit's class. Its
egress buffer holds 1 to 15 entries (8 by default). It returns its initial
egress credits, one a cycle, only after the first request credit from the
block, and then one credit for each flit it consumes. Consumption can be
random or withheld. It answers every ``INVALIDATE`` with exactly one ``ACK``
with the same tag, after a random or withheld delay, and drops the lines
when the ``INVALIDATE`` arrives. A partner can be set to keep an
``INVALIDATE`` in its buffer entry until it sends the ``ACK``, and to free
the entry in that cycle. Requests come from a queue that the test
fills. The partner picks a tag that no request of its own still holds, and an
``ACK`` goes ahead of a request. It clears its channel state while ``rst_n``
is low in the functional mode.

1.4 Scoreboard
--------------

The scoreboard sees every flit of every channel through the partner models.
Its checks are listed in the following table.

======================================  ==============================================================================
Check                                   Rule
======================================  ==============================================================================
One response per request                Every request gets exactly one response with its tag, address and the opcode of Table 4. A flit with an unknown tag fails.
Unused bits                             Bits that section 2.4 does not list for the opcode are zero.
``GRANT_EXCLUSIVE``                     No other chiplet holds the line in its own view when the grant arrives.
``GRANT_SHARED``                        No other chiplet holds the line exclusive when the grant arrives.
Acknowledged before response            Every ``INVALIDATE`` of a region since its previous response was acknowledged before the next response to the region.
Order on a channel                      Responses to one region on one channel arrive in request order (section 3.4).
``INVALIDATE``                          Line scope has a zero present field, region scope a region base address. A chiplet never has two open with one tag.
``IO_DATA``                             State and sharers agree (0 with none, 2 with one). Every chiplet that held the line from the request to the response is in ``sharers``, and one that held it exclusive makes state 2 with only itself.
Exact outcome                           Response opcode, ``INVALIDATE`` targets, scope and present field, and ``IO_DATA`` state and sharers equal those of the directory model (section 1.5).
``ERROR``                               A request that the directory model sees miss in a set holding a way with a double error gets ``ERROR`` and no ``INVALIDATE``, in every region. ``ERROR`` is refused everywhere else, except in such a set where a victim may have left the model behind.
Region-set walk                         In the walk of the collisions run, a miss in a full set sends a region ``INVALIDATE`` for exactly one member, and never for one of the two members used last.
Line-set eviction                       In the line-set test of the collisions run, a line miss in a full line set sends a line ``INVALIDATE`` for exactly one of the two entries, and never for the one used last.
In-flight table                         In the in-flight test of the collisions run, a miss whose set has every way in flight is not answered and evicts nothing while they stay in flight. An ``IOREAD`` is answered while 14 entries of its sub-bank are in use and waits while 15 are (specification, section 5.5).
Latency                                 In the latency tests, a request sampled at edge t is answered at edge t + 9, or its first ``INVALIDATE`` leaves at t + 9 (section 3.6). This includes a line miss with a free way that is decided while every in-flight entry is in use.
Credits                                 A partner never holds more than 8 request or 4 acknowledgment credits, never gets a flit without an egress credit, and never gives more than 15.
Acknowledgment credits                  In every run, each acknowledgment-class flit gets its credit back within 64 cycles of the edge at which the block samples it, in the order sent.
Grant readout order                     In the readout test of the ``credits`` run, the grants of each half of the outstanding table leave on the writer's channel in the order of the specification, section 4.4. The four that complete first leave in that order, the others by local index (outstanding index bits 6:1), starting above the one read last and wrapping to the lowest.
Reset                                   From the fifth cycle of ``rst_n`` low until the first credit after the sweep, no flit and no credit leave the block. The first credit comes 256 to 320 cycles after ``rst_n`` rises.
Configuration                           Register reads return the values of section 5.1. Counters must lie in the range that the test sets, and ``PROTOCOL_ERRORS`` equals the bad flits sent since the last clear.
Pass-through                            ``pt_out`` equals ``pt_in`` of the previous cycle in the functional mode.
Test register                           Captured values match section 5.4 and ``tap_tdo`` changes only while ``tck`` is low.
Mode change                             An assertion, active in every run, fails when the bench's copy of the update stage changes while ``clk`` or ``shift_clk`` runs or is high.
Macro models                            At 0.5 ns every macro model has entered itself, the names give 16 region and 16 line SRAMs, two of each in every sub-bank, and every clock group has a macro (section 1.6).
Group clocks                            While the bench's copy of ``shift_select`` is low, every macro's clock equals ``clk`` 0.45 of a period after each ``clk`` edge. While it is high, every macro's clock equals ``shift_clk`` 2.25 ns after each ``shift_clk`` edge, and on a rising edge no group rises before ``shift_clk`` or before the last macro of the group below it (specification, section 6.4).
Line entries                            Each time the bench waits for a quiet block after the sweep, every line entry that decodes without a double error and is not invalid belongs to its own sub-bank and to a present line of a split region in its set, unless a region way of that set holds a double error (specification, section 5.6).
Watchdog                                A run fails after 4,000 cycles without an egress flit while requests are outstanding, after 200,000 cycles, or after 5 ms of simulated time.
======================================  ==============================================================================

The bound on acknowledgment credits is twice the longest wait in a block
that takes one acknowledgment a cycle in each half of the outstanding table
(specification, section 4.4). Each of the eight ports holds at most four, so
one acknowledgment can wait behind 31 others of its half.

1.5 Directory model
-------------------

The directory model keeps region entries and line entries with the rules of
the Jacobsite-DIR interface, section 3.2, including the merge of a split
region whose line entries are all shared. It is applied when a response
arrives, because requests to one region are completed in the order of their
responses (section 3.4). The victim choice is left to the block, so a region
is checked exactly only while no set and no line set that it uses can have
overflowed. The model counts every region of a set over all sub-banks, so
that the rule does not depend on the hash, and stops the exact checks of a
set with more than 4 regions. Only a region that may have been split owns
line entries, so only such regions are counted in a line set group (address
bits 13:10), and a split region in a group with more than 2 loses its exact
checks. A region is taken as possibly split from the first ``WRITE`` that
finds it shared with another chiplet or split in the model, or that arrives
while another request to it is open. The coherence checks of section 1.4 stay
on for every region.

The test marks each injected double error in the model once the write that
carries it has been answered. The region or line entry is dropped and its
set, or line set, is marked for its sub-bank until the next ``rst_n``. A
request whose region misses in a marked set, or whose line misses in a marked
line set of a split region, is then expected to get ``ERROR`` and to change
nothing (interface, section 5.2). Such a miss is not counted as a region of
its set, because it allocates nothing.

The model also counts the rows that each outcome writes, for the mixed run's
figure. A miss allocation, an update that changes an entry and an eviction
each count one row. A line miss in a split region and an eviction that
empties a line entry count two (line and region), a split one plus one for
each present line, and a merge one plus one for each line entry. This is the bench's own count, not a measurement of the block.

1.6 Macro models
----------------

The SRAM and register-file models of ``tb/macros`` serve the RTL and every
netlist, and the testbench reaches them only through ``jdir_tb_pkg``. At
time 0 each model enters its own ``%m`` name and its module name into the
package and keeps the index it is given. The testbench reads the bank, the
sub-bank and the store index from the name (``u_bank``, ``g_subbank`` and
``g_store``), which the netlists keep in their flattened names. Region way
2m + h is half h of region SRAM m, and line way m is line SRAM m. The
register files carry the group 0 clock and the SRAMs of ``u_bankN`` the
clock of group N + 1. The items of the package are given in the following
table.

=========================  ===========  ========================================================================
Item                       Written by   Use
=========================  ===========  ========================================================================
``record_words``           testbench    Set at time 0; each SRAM model then copies every word it writes into ``stored_word``
``stored_word``            models       Stored words of every SRAM, read by the line-entry check and the ECC test
``record_clocks``          testbench    Set at time 0; each model then records its clock in ``clock_level`` and ``clock_rise``
``clock_level``            models       Level of each macro's clock after its last edge
``clock_rise``             models       Time of each macro's last rising clock edge
``ask_upset``, ``upsets``  testbench    One stored bit of one word of one SRAM to invert, and the number still pending
=========================  ===========  ========================================================================

An SRAM model inverts the asked bit at its next clock edge without a write,
in its memory and in ``stored_word``, and counts the upset as taken. While
the testbench asks for nothing, the models store and read exactly as before.

2 Runs
======

The runs are listed in the following table. Each prints a ``SUMMARY`` line
with its counts of requests, responses, invalidations, acknowledgments,
exact checks and latency checks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``+test=workload``
     - Every chiplet reads both lines of 16 regions in each sub-bank (64 at 1
       sub-bank a partition), then each channel offers one request every
       cycle. The eight requests of a round go to the sub-banks in a random
       arrangement, one to each at 2 sub-banks a partition and two to each
       at 1, and are reads of lines the chiplet already shares, or I/O reads,
       so no row changes. A round is issued while every chiplet's queue holds
       fewer than four requests, so no chiplet runs ahead of another by more
       than four rounds. Regions rotate within a sub-bank so that no two
       requests to one region are in flight together. At 1 sub-bank a
       partition the requests queue at the top, which the longer rotation
       allows for. The throughput is counted over a 2,000-cycle window after
       300 cycles at full rate. The run fails if the model sees a row write
       in the window.
   * - ``+test=mixed``
     - Reads, writes, evictions and I/O reads of 768 lines in 192 regions at
       independently hashed random addresses, at full offered rate over a
       3,000-cycle window.
   * - ``+test=shift``
     - Random traffic, then the shift mode set through the test register with
       both clocks stopped low, 2,000 ``shift_clk`` cycles of random
       ``scan_in``, the functional mode again, ``rst_n`` and random traffic.
   * - ``+test=resets``
     - ``rst_n`` of 16 to 18 cycles three times in random traffic, with random
       flits on every channel and random egress credits while ``rst_n`` is low
       and during the sweep. A request in the first cycle after the first
       credit. ``tap_reset`` of 10 ns with ``tck`` stopped and of one ``tck``
       period in traffic. Both resets together at their minimum lengths, in
       the functional mode and from the capture mode. ``rst_n`` in each of
       the 8 ``clk`` cycles after a test register update, and at 8 phases
       around a capture.
   * - ``+test=tap``
     - Capture after the sweep, an 8-bit shift through, the protocol error
       flag, the capture mode (``rst_n`` has no effect, traffic works), a
       return to the functional mode with ``rst_n``, ``tap_reset`` with
       ``tck`` stopped while in the shift mode, and ``tap_reset`` in traffic.
   * - ``+test=collisions``
     - Latency of isolated requests (miss, new sharer, I/O read, split,
       write with invalidations, eviction), and of I/O reads sent back to
       back from each chiplet to all eight sub-banks in ascending, descending
       and random order. Design review cases DR-2 (sharers 1 to 7, a write
       and 31 more requests with delayed acknowledgments), DR-3 (a write 0 to
       5 cycles behind a split, and requests 0 to 5 cycles behind the request
       that starts a merge), DR-4 (a miss in a full set and writes to all
       four ways 0 to 3 cycles later), DR-6 (a grant held by withheld egress
       credits while another chiplet writes the line), an eviction that must
       not pass a pending write grant, a full in-flight table whose oldest
       request needs a victim entry (both orders), and a merge beside a
       neighbouring region that is read during the merge.

       Then, in every sub-bank at once, the line stores and the in-flight
       table. Two or three split regions of one line-set group take line
       misses to one line set 1 to 3 cycles apart, with both ways free or
       one held by the third region, and every line is read back exactly.
       Two entries of a full line set are used in turn and one of them again,
       a fourth region of the group is written and read by one chiplet and
       stays exclusive, and a line miss of a third split region must evict
       the entry not used last. In the
       in-flight test 13 reads wait for acknowledgments that chiplet 7
       withholds, four of them in one full set. A miss in that set must wait,
       an I/O read must still be served, and after one more waiting read a
       second I/O read must wait for the entry kept for victims.

       Two further tests fill the in-flight table and the store port. With
       13 reads of each sub-bank waiting for acknowledgments that chiplet 7
       withholds, a miss in a full set and, one cycle later, a line miss of
       a split region are sent, one sub-bank at a time. The miss's victim
       takes the last free entry, and the line miss, whose line set has a
       free way, must still be answered at t + 9. Then, in every sub-bank at
       once, chiplet s sends three reads that each add a present line, a
       miss in a full set and a read of one member of that set, in
       consecutive cycles, so that the member's read waits at the sub-bank
       behind three row writes while the miss chooses its victim. Each of
       four variants reads another member of its own set, so one of them
       meets the victim whichever way the pseudo-LRU picks, and each read
       must be answered once.

       Last, a walk of region sets 139 and 167 in all eight sub-banks at
       once, 24 steps. Chiplet s alone drives sub-bank s. A step touches two
       members of each set, the second mostly twice, with the touches of
       both sets mixed at gaps of 1 to 3 cycles, and then misses once in each
       set. With the 3-bit tree of each set the victim is never one of the
       two regions used last.
   * - ``+test=ecc``
     - Injection through ``INJECT``: a single error in the region store
       (corrected, counted, cleared). A single error in every way of a full
       region set and in both ways of a line set, in each sub-bank, each read
       back exactly, with at least 48 corrections counted and the count kept
       across writes of other registers. Then, in sub-banks 5, 4 and 0, a
       double error in the last way of a full set. An armed injection leaves
       the other sub-banks alone. Reads of the other three ways 1 to 3 cycles
       behind the write that carries the error, and hits on them later,
       rewrite both rows and are served. An I/O read and a read of the
       errored region and a write, read and eviction of a new region in the
       set get exactly ``ERROR`` and leave the set as it was. A double error
       in a line entry beside a second split region of the same line sets (a
       miss in either region's line set gets ``ERROR``, a hit on the other
       way is served), a single error in a line entry, and the error flags in
       the test register.

       Last, after ``rst_n``, a single error on each of the 64 stored bits
       of every region way and line way, in all eight sub-banks at once
       (3,072 errors in 384 steps), put in by the SRAM models. Each sub-bank
       holds four exclusive regions of chiplet 6 in set 100 + s and the line
       0 entries of two split regions in one line set. A step inverts the
       bit, reads the entry by an I/O read, which is checked exactly, and
       then rewrites the row. For a region way the region in the other way
       of the row is extended or trimmed, and the errored way must be
       written back as it was before the error. For a line way chiplet 5
       joins or leaves the entry, and the word written must be the code of
       the updated entry. For data bit k < 16 of a region the I/O read asks
       for line k, so that every present bit shows. ``ECC_CORRECTED`` must
       equal two counts per error after every step, one for the I/O read
       and one for the rewrite (interface, section 5.2), and
       ``ECC_UNCORRECTABLE`` must read 0 at the end.
   * - ``+test=credits``
     - A partner with 4 egress credits and one with 15, each withholding, gets
       exactly that many flits. Chiplet 7 owns twelve regions and shares a
       full set in every sub-bank and stops taking flits, while six chiplets
       read its regions and a seventh misses in each full set. Thirteen
       invalidation requests with and without a grant then queue in every
       sub-bank for 300 cycles, more than the invalidation buffer at the top
       and the partition's output queue hold together. All partners withhold
       egress for 300 cycles in traffic. ``SCRATCH``, ``ID``, ``STATUS``,
       read-only and unused registers in traffic. Four bad opcodes of both
       classes, counted and cleared, then 65,600 bad flits, after which
       ``PROTOCOL_ERRORS`` must read 0xFFFF.

       Then two tests of acknowledgments behind full egress buffers, each
       after ``rst_n``. Chiplets 0 to 2 own 24 regions. Chiplet 5 fills its
       egress buffer and withholds it for 420 cycles, in which it writes 12
       of the regions and chiplets 6 and 7 then write the other 12, so the
       acknowledgments of chiplets 0 to 2 meet grants that wait for chiplet 5.
       Then chiplet 3 gives the block one egress credit and keeps each
       ``INVALIDATE`` in its buffer entry until its ``ACK`` has been sent,
       and frees other entries at random one or more cycles after they
       arrive. Every chiplet acknowledges within a cycle. Chiplet 3 owns 31
       regions and every other chiplet five. Chiplet 3 then writes the other
       chiplets' 35 lines while they write its 31, one request every two
       cycles on each side. Every request must be answered within 2,000
       cycles, or the run reports the number left and ends.

       Last, after ``rst_n``, the order in which waiting grants leave the
       outstanding table. Chiplets 0 to 6 own 56 regions, each in a set of
       its own. In each of two batches chiplet 7 fills its egress buffer and
       withholds it, then writes regions of the others, one every four
       cycles, so that no two acknowledgments of one half of the table are
       sampled in the same cycle. Batch 0 writes three regions in every
       sub-bank. Batch 1 writes 6, 12, 10 and 6 in sub-banks 0, 2, 4 and 6
       and three in each odd sub-bank. Once every ``INVALIDATE`` has been
       acknowledged, chiplet 7 takes flits again. The outstanding index of
       each grant is read from the tag of its ``INVALIDATE``, and the order
       of each half is checked (section 1.4), with the pointer carried over
       from batch 0 to batch 1. Batch 0 ends at local index 50 of half 0, and
       in batch 1 grants of half 0 wait below 24, between 23 and 50, and
       above 50. The run fails if the batches no longer reach that case.
   * - ``+test=random +seed=1``
     - 5,000 random requests to 16 lines in 4 regions, with random egress
       buffers (4 to 15), consumption rates and acknowledgment delays. Every
       response is checked exactly.
   * - ``+test=random +seed=2 +pool=victim``
     - 24 lines in 6 regions of one set of one sub-bank, so that misses evict
       continuously.
   * - ``+test=random +seed=4 +pool=victim``
     - The same with another seed.

A twelfth run is left free for the counterexamples of the protocol models.

3 Figures
=========

The figures that the runs print are given in the following table, from the
top's whole sign-off in run G5 of the run table. The target of at least 950 lookups per 1,000
cycles in each sub-bank is judged on the workload run.

==============================  ===========  ================  ===================
Figure                          Value        Run               Note
==============================  ===========  ================  ===================
``lookups_per_kcycle``          8000         ``workload``      1000 a sub-bank
``subbanks``                    8            ``workload``      ``jdir_pkg::TOTAL_SUBBANKS``
``lookups_per_kcycle``          1773         ``mixed``
``rows_written_per_kcycle``     2088         ``mixed``         Model count
``rows_per_lookup``             1.177        ``mixed``         u of section 3.6
==============================  ===========  ================  ===================

Sign-off builds the testbench at the package's ``SUBBANKS`` (2). The other
accepted value is checked by the project's own check ``make
check-workload-subbanks1``, outside sign-off. It writes a copy of the
package with ``SUBBANKS`` set to 1 into ``build/checks/workload_subbanks1``
and stops unless exactly one line has changed. It then builds the testbench
against the copy with the project's simulator and makes the workload run
for seeds 1 to 4, each given to the simulator and as ``+seed``. Each run
must end in ``BENCH PASS``, print 4 sub-banks and reach 950 lookups per
1,000 cycles in each sub-bank, which is ``lookups_per_kcycle`` divided by
``subbanks`` as in the sign-off goal. CI and ``make signoff`` both make the
check. Its figures on the RTL of commit 87483fb, before the crossbar's
match of section 4.5 of the specification, and in run G5 are given in the
following table.

====  ==============================  ==============================
Seed  Commit 87483fb, a sub-bank      Run G5, a sub-bank
====  ==============================  ==============================
1     3510 a kcycle, 877.5, fail      3898 a kcycle, 974.5, pass
2     3456, 864.0, fail               3884, 971.0, pass
3     3486, 871.5, fail               3895, 973.8, pass
4     3515, 878.8, fail               3895, 973.8, pass
====  ==============================  ==============================

4 Results
=========

4.1 Sign-off simulator
----------------------

The results on the RTL in the sign-off simulator (Verilator 5.046) are given
in the following table, from the top's whole sign-off in run G5. The
partition's whole run in G5 gave the same cycles and results. The times are
the simulator's processor time of each run.

=======================================  ========  ======  ======================================
Run                                      Cycles    Time    Result
=======================================  ========  ======  ======================================
``+test=workload``                       3,270     0.3 s   pass, 20,448 exact checks
``+test=mixed``                          4,115     0.4 s   pass
``+test=shift``                          2,335     0.3 s   pass
``+test=resets``                         17,159    1.2 s   pass
``+test=tap``                            4,978     0.3 s   pass
``+test=collisions``                     26,081    1.5 s   pass, 1,847 exact and 216 latency checks
``+test=ecc``                            27,486    1.9 s   pass, 6,623 exact checks
``+test=credits``                        14,270    0.7 s   pass
``+test=random +seed=1``                 12,589    0.8 s   pass, 5,000 exact checks
``+test=random +seed=2 +pool=victim``    15,780    1.1 s   pass
``+test=random +seed=4 +pool=victim``    16,236    1.1 s   pass
=======================================  ========  ======  ======================================

The test of every stored bit, added to the ``ecc`` run for runs M8 and M9,
takes 15,802 of its cycles. It reported 3,072 upsets taken in 384 steps and
``ECC_CORRECTED`` at 6,144 at both levels.

4.2 Random start states
-----------------------

With the testbench of run B5, the runs were repeated on the RTL in the
sign-off simulator from all ones (``+verilator+rand+reset+1``) and from
random values with seeds 1, 2 and 3 (``+verilator+rand+reset+2``), on a
build with ``--x-initial unique``. All 44 runs passed. The ``collisions``
run was repeated on the final testbench and the other runs on one that
differed only in the ``collisions`` run. Before ``tap_reset`` had its value
from time 0, every run from all ones failed in the first cycles of
``rst_n``, because the pulse found ``tap_reset`` already high and left the
block in a test mode. The gate-level runs of sign-off were not made,
because no synthesized or layout netlist was built for these runs.

The gate-level runs of sign-off were not made for runs B6 and B7 either. To
see that the macro models enter themselves under names that the testbench
reads in flattened netlists, the testbench of runs B6 and B7 was built by
hand as those runs build it, with the synthesized netlist of the partition
and, in a second build, of the top ahead of the RTL, both from the working
layout build of the day. From random values (``+verilator+rand+reset+2``),
the ``ecc``, ``shift`` and ``mixed`` runs passed on the partition's netlist
and the ``ecc``, ``shift`` and ``workload`` runs on the top's, each
``ecc`` run with 3,072 upsets taken.

4.3 Misses
----------

No run misses on the RTL in runs B6 and B7. The region-set walk failed in
run B3 because the bench judged a step before the victim's ``INVALIDATE``
had left the block, and the bench has waited for a quiet block before
judging since run B4 (record of run B4).

The tests of acknowledgments behind full egress buffers and the workload
check at 1 sub-bank a partition miss on the RTL of commit 87483fb. The
``credits`` run fails in the sign-off simulator after 14,812 cycles, and
every other run passes. While chiplet 5 withholds egress, the block takes
the acknowledgments of chiplets 0 to 2 but returns their credits only once
chiplet 5 drains, so 12 of them come back later than 64 cycles. With
chiplet 3 at one egress credit, the block stops returning chiplet 3's
acknowledgment credits, chiplet 3's only entry holds an ``INVALIDATE`` that
it cannot acknowledge, grants wait for chiplet 3's egress credit, and
nothing moves again, with 27 requests unanswered. Lines of the run's log
are given below::

    ERROR: cycle 12004: chiplet 2: no acknowledgment credit 64 cycles after the ACK sampled at cycle 11939
    ERROR: cycle 13033: chiplet 3: no acknowledgment credit 64 cycles after the ACK sampled at cycle 12968
    ERROR: cycle 14812: 27 requests unanswered 2000 cycles after the crossing writes
    NOTE chiplet 3: queue 0, acks 1, request credits 8, ack credits 0, egress used 0, held for an ACK 1, block credits 0, pending 14
    BENCH FAIL

The workload reaches 864 to 879 lookups per 1,000 cycles in each sub-bank
at 1 sub-bank a partition (section 3), against the target of 950.

4.4 Checks seen to fail
-----------------------

Each check below was seen to fail on a behavioural stand-in of the block
with one fault put in, which is kept outside the repository. The stand-in
without faults passes every run except ``ecc`` and ``credits``, because it
has no ECC and its counters do not saturate.

==================================================  ===========================================================
Fault                                               Failing check
==================================================  ===========================================================
Grant sent without its invalidations                Exact targets, ``GRANT_EXCLUSIVE`` while another holds
Response one cycle late                             Latency
Credits returned 50 cycles before the sweep ends    Reset
Region never held in flight                         Acknowledged before response
``IO_DATA`` sharers missing chiplet 0               ``IO_DATA`` exact and held-line checks
``PROTOCOL_ERRORS`` without saturation              Configuration
Mode changed with ``clk`` running (bench edited)    Mode change assertion
==================================================  ===========================================================

The checks added for the acknowledgment credits and the workload at 1
sub-bank a partition were seen to fail on the RTL of commit 87483fb itself,
as section 4.3 gives. With the completed-grant queue of the outstanding
table deepened from 4 to 64 entries in a copy of that RTL, so that an
acknowledgment never waits for a grant, the ``credits`` run passes in 13,167
cycles and every other run passes as before. The package copy of the
workload check was seen to stop with a package that already holds
``SUBBANKS = 1`` (0 lines changed) and with one that holds the line twice (2
lines changed).

The ``ERROR`` check was seen to fail on the RTL with the ``ecc`` test
edited, once with the double error marked in the wrong region of set 44
(``ERROR`` expected, a grant received) and once with the line entry's double
error left unmarked (a grant expected, ``ERROR`` received). The region-set
walk failed on a pipeline changed to drop a victim without its
``INVALIDATE`` (record of run B4). The latency, watchdog, unknown-tag and
order checks failed on earlier RTL.

The checks and tests added for runs B5, M6 and M7 were seen to fail on the
RTL with one mutant of the sign-off's mutant runs switched on, or with the
bench edited, as the following table gives. Mutants are named by their numbers in run M5,
and runs M6 and M7 draw the same mutants.
A global sub-bank is named as in the interface, section 1.2.

=====================================================  ==============================================================================
Check or test                                          Failed with
=====================================================  ==============================================================================
Latency, I/O reads back to back                        Top mutant 22 (receive round robin of chiplet 5 always picks the lowest sub-bank), partition mutant 0 (invalidation token count of odd sub-banks)
Region-set walk, mixed touches                         Top mutants 5 (pseudo-LRU bypass of sub-bank 2 taken for every set) and 23 (tree bit of set 167 in sub-bank 2 read inverted)
Line-set eviction, exactly one entry                   The bench edited to leave out the line miss in sub-bank 3
Line-set eviction, not the entry used last             Top mutant 106 of the control draw (line pseudo-LRU bit of sub-bank 0 written by every lookup), partition mutant 23 (a hit on an exclusive region of an odd sub-bank starts a split job)
In-flight table, miss waits with every way in flight   Top mutant 93 of the control draw (a set with every way locked taken as free, sub-bank 4)
In-flight table, I/O read with 14 entries in use       Partition mutants 28 (entry 0 of even sub-banks taken as live) and 103 of the control draw
In-flight table, I/O read waits with 15 in use         The bench edited to leave out the fifteenth waiting read
Two line misses to one line set (exact outcome)        Partition mutant 17 (a line way written in the cycle taken as free, even sub-banks)
Injection armed for another sub-bank (``ERROR``)       Top mutant 13 (sub-bank compare of the injection in bank 1 stuck, so sub-bank 2 takes an injection for 0)
Invalidation backpressure (watchdog)                   Partition mutant 0
Latency, line miss with every entry in use             Partition mutant 96 of the control draw (a line miss that finds a free way taken as an eviction, so it waits for a free entry, even sub-banks)
Read behind row writes while its region is evicted     Top mutant 99 of the control draw (stage-6 kill taken without its valid, sub-bank 7, so a read that was never looked up is answered twice)
=====================================================  ==============================================================================

The checks and tests added for runs M8 and M9 were seen to fail on copies
of the RTL changed by hand, as the following table gives. Each copy was
built and run as runs B6 and B7 build the testbench, and no other check
failed in the runs named.

=====================================================  ==============================================================================
Check or test                                          Failed with
=====================================================  ==============================================================================
Single error on every stored bit (``ecc``)             Correction of data bit 42 left out in region way 2 of sub-bank 0 of every bank (partition mutant 25): ``IO_DATA`` of the region in state 0 where state 2 was expected, and ``sub-bank 0 region way 2, stored bit 42 in error: written back as 2000041eb2400001, stored before 4200001eb2400001``, in global sub-banks 0, 2, 4 and 6
Group clocks, level (``shift``)                        Input of the fourth buffer in the last stage of stagger step 3 inverted (top mutant 25 of run M7): ``group 3 clock is 0 while shift_clk is 1``
Group clocks, order (``shift``)                        Clock of group 2 delayed by 0.1 ns after its tap, so that group 3 leads it: ``group 3 clock rose at 1087.500 ns, before group 2 at 1087.600 ns``
Line entries (eight runs)                              Line deletes (merge and split victim) that write nothing, in every run but ``workload``, ``ecc`` and ``credits``: ``stale line entry in sub-bank 7 way 0 set 160: line 000001425a0 (state 1, sharers 00001000) is not a present line of a split region``
Macro models                                           The store generate block renamed: ``macro ... g_storage[0].u_region.u_macro (fakeram_256x128) has no bank, sub-bank and store index in its name``
=====================================================  ==============================================================================

Mutants 96 and 99 were also applied by hand to a copy of the RTL, each only
in the instance that its draw names (sub-bank 0 of ``u_bank0`` and sub-bank
1 of ``u_bank3``). The ``collisions`` run then failed with ``chiplet 6 tag
222: response 16 cycles after the request`` and with ``chiplet 7 got opcode
1 with tag 220 and no request``, and it passes on the unchanged RTL.

The readout test of the ``credits`` run answers a survivor of the
sign-off's mutant run on the RTL of commit 6d049ff, mutant 16 of the draw
over all modules. It inverts bit 23 of the grant of half 0's readout
arbiter in the term that decides whether local index 35 stands above the
last grant read. After a waiting grant above index 34 is read, index 35 is
then read next, and after index 23 it is passed over. A first form of the
test, with two grants of sub-bank 4 in batch 1, let the mutant survive
again, because index 35 never waited. With the batches of section 2 the
``credits`` run catches it in a mutant run on the same draw (30 of 30
caught, control 20 of 20). It also fails on two copies of the RTL changed by
hand in half 0 alone, one with mutant 16 and one with bit 23 inverted for
every local index, so that a read above index 23 leaves the pointer at 23.
Both copies were built as sign-off builds the testbench, and no other check
of the run failed. The order of half 0 in batch 1 is given below, first for
mutant 16 and then for the second copy::

    ERROR: cycle 14222: grant readout, batch 1, half 0: grants left with outstanding indices 0 32 64 96 70 72 74 76 78 80 82 98 100 102 104 106 2 4 6 8 10 34 36 38 40 42 44 46 48 50 52 54 66 68, expected 0 32 64 96 102 104 106 2 4 6 8 10 34 36 38 40 42 44 46 48 50 52 54 66 68 70 72 74 76 78 80 82 98 100
    ERROR: cycle 14217: grant readout, batch 1, half 0: grants left with outstanding indices 0 32 64 96 48 50 52 54 66 68 70 72 74 76 78 80 82 98 100 102 104 106 2 4 6 8 10 34 36 38 40 42 44 46, expected 0 32 64 96 102 104 106 2 4 6 8 10 34 36 38 40 42 44 46 48 50 52 54 66 68 70 72 74 76 78 80 82 98 100

4.5 Coverage and mutants
------------------------

Sign-off measures both only when every run passes. Their results in the
whole runs of G5, on the testbench with the macro-model checks of section
1.4, the test of every stored bit of section 2 and the acknowledgment and
readout tests of the ``credits`` run, are given in the following table.

=============================  =========================  =========================
Check                          Top                        Partition
=============================  =========================  =========================
Line coverage (bar 90%)        99.4% (1,431 of 1,440)     99.0% (938 of 947)
Branch coverage (bar 90%)      99.0% (517 of 522)         98.8% (332 of 336)
Mutants, all modules (bar 26)  30 of 30                   28 of 30
Mutants, control (bar 14)      20 of 20                   20 of 20
=============================  =========================  =========================

The same four points stay unreached at both levels: a waiting entry whose
blocker is freed as it is killed (``jdir_inflight_table``), a merge that
rewrites its region as invalid and a line double-error branch of a delete
(``jdir_lookup_pipe``), and a merge that finds no line entry
(``jdir_split_merge``). The test of every stored bit now reaches the fifth
point of run M5, an eviction by the only holder that leaves other lines
present. At the top a fifth branch is unreached: an ingress port whose
refused offer is matched to its destination again keeps that offer
(``jdir_rx_port``, ``if (!refused)``). Only the configuration unit refuses
a matched offer, so it needs two configuration packets queued in one port
while the unit is busy, which no run sends.

In release 1.0 the partition's draw in run M8 equaled that of runs M5 to M7, and partition
mutant 25 is now caught by the ``ecc`` run. The top's draw in run M9 differs
from that of run M7 in one mutant, because the stagger chain was lengthened
before it. Top mutant 25 of run M7 (an input of the fourth buffer in the
last stage of step 3 inverted) is no longer drawn, and it was applied by
hand instead (section 4.4). The place of the draw is taken by mutant 14, a
buffer input in the first stage of step 3 stuck at 1, which the group clock
check catches in the ``shift`` run (``group 3 clock rose at 1073.700 ns,
before shift_clk at 1087.500 ns``). Top mutants 14 to 24 of run M7 are
numbers 15 to 25 in run M9, and the control draw is unchanged. The mutants
that survive are given in the following table with the reason that no test
catches them.

=========  ======  ==================================================  ==================================================================================
Level      Mutant  Change                                              Reason
=========  ======  ==================================================  ==================================================================================
Partition  14      ``split_line`` stuck at 1 in the line hit, odd      A line entry exists only for a present line of a split region. An entry is
                   sub-banks, so a line entry hits in any region       deleted with its present bit, a merge deletes the entries it finds and a split
                                                                       victim deletes every entry of its region, so no request sequence reaches a
                                                                       difference.
Partition  16      The line way taken for a line that already has an   A line miss of a request that finds its own entry is a hit, or gets ``ERROR``
                   entry is always way 0, even sub-banks               if the entry has a double error, before a way is chosen, and a split installs
                                                                       only lines of a region that had no line entries.
=========  ======  ==================================================  ==================================================================================

Partition mutants 14 and 16 need a line entry whose line is not present in a
split region. The line-entry check of section 1.4 fails if one ever appears,
and every run passed with either mutant switched on in run M8, so the check
stands as an assertion of that rule and cannot catch them. The rule follows
from sections 5.4 and 5.6 of the specification, which leave no such entry
once the split/merge engine is idle, except one that no request can reach (a
split victim's entries until the engine deletes them, and the entries of a
region whose own entry holds a double error). It should be stated there as a
paragraph of its own.

Top mutant 99 and partition mutant 96 of the control draw survived run M5.
Both change an output only when a victim is chosen under a full in-flight
table or behind a busy store port, which no run reached in their
sub-banks. The two tests added to the
``collisions`` run for runs M6 and M7 (section 2) catch them, so every
control mutant is caught at both levels. Mutant 96 makes a line miss that
finds a free way wait for a free in-flight entry, which shows as a late
response. Mutant 99 takes a request that stood unissued at stage 5 behind row
writes as a killed lookup when its region becomes the victim, so the
request gets a second in-flight entry and is answered twice.

5 Limits of the bench
=====================

At 1 sub-bank a partition only the workload run is made. The other runs,
among them the tests of acknowledgment credits, are made at 2 sub-banks a
partition only.

The bench does not check ``scan_out``, because the RTL has no scan chains. A
victim choice is not predicted, so regions in overflowing sets get the
coherence checks but not the exact ones. The walk checks only the property
of a 3-bit tree that the two regions used last are kept, and only in sets
139 and 167. The line-set eviction is checked in one line set of each
sub-bank, and the limits of the in-flight table only with reads that wait
for acknowledgments. The readout order is judged only for grants to one
chiplet that have all completed before it takes flits again, so a grant
that completes while others of its half wait and the queue has room is not
judged, and the pointer is carried over only once. ECC counters are
checked against a range, because the interface does not say whether a
lookup that reads an errored row more than once counts it more than once.
Only the test of every stored bit checks an exact count, where each error is
read once by the I/O read and once by the rewrite. The random start states of section 4.2 were applied by hand and are
not part of the runs.

The group clocks are judged in a simulation without cell delays, so the
order check can find an inverted, stuck or wrongly sourced group clock but
not a short stagger step, which is left to the project's clock check on the
layout. The group clock check sees only the clock pins of the macro models,
so the flip-flops of a group are judged through the macros that share its
clock. The single errors of the ``ecc`` run are put in by the SRAM models,
so they stand in for the upsets of a real array but do not go through the
injection of the interface, section 5.3, which the earlier parts of the run
use. The macro models include ``tb/jdir_tb_pkg.sv`` by a path relative to
their own folder, which the simulator of the project's own tests resolves
there and the sign-off's resolves from the RTL folders among its include
paths. A build that gives neither would not find the package.

6 Open points of the interface
==============================

The bench settles the following points of the Jacobsite-DIR interface in one
way, and each should be stated there.

* The sub-bank hash (XOR fold of address bits 47:10) is taken as the fold of
  3-bit groups starting at bit 10, with bits 47:46 in the last group. The
  workload run spreads its requests by this fold, so a different fold in the
  block would lower its figure.
* A credit signal high for several cycles returns one credit a cycle.
* While ``rst_n`` is low, outputs are judged only from the fifth cycle, since
  the reset reaches every register within 4 cycles (section 6).
* ``SCRATCH``, ``INJECT`` and the counters are taken to reset to zero with
  ``rst_n``, and the test register flags are taken to clear with them.
* ``INJECT`` reads back bits 4:0 of the last value written.
* ``CFG_WRITE_ACK`` data bits are not checked.
* ``IO_DATA`` for a line that is not present in a shared or exclusive region
  is taken as state 0 with no sharers. An ``I/O read`` is taken to be ordered
  with other requests to its region.
* The interface does not say whether a lookup updates the pseudo-LRU bits on
  a hit. The walk takes a ``READ`` that adds a line as a use, and the
  line-set test takes a ``READ`` that adds a sharer to a line entry as a use
  of that entry. A lookup of a region that is not split is taken to leave
  the pseudo-LRU bit of its line set as it was.
* The interface names no least egress buffer. The bench takes a partner
  with one entry as allowed, and one that frees an ``INVALIDATE``'s entry
  only in the cycle in which it sends the ``ACK``.
* The interface gives no time within which an acknowledgment credit returns.
  The bench takes 64 cycles (section 1.4).
* A response held at the top by a chiplet that withholds egress credits also
  holds back other chiplets' responses from the same sub-bank. The interface
  does not forbid this, and the ``credits`` run tests one chiplet at a time.
