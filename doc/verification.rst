.. ===========================================================================
.. verification.rst : testbench, runs and results of jdir_top
.. ===========================================================================

============================
Jacobsite-DIR verification
============================

The top-level testbench ``jdir_tb`` drives ``jdir_top`` (instance ``dut``)
through eight chiplet partner models and checks every flit against a
reference model written from the Jacobsite-DIR interface alone. It reaches
nothing inside the block, overrides no parameter and writes no file. Each run
is one ``+test`` entry, prints a summary line and ends with ``BENCH PASS`` or
``BENCH FAIL``. The sign-off simulator builds it with ``--binary --timing``
and appends ``+period_ns`` to every run.


1 Testbench
===========

1.1 Files
---------

The testbench consists of the files in the following table, compiled after
the RTL and the SRAM models of ``tb/macros``. The file order matters, because
each package imports the one before it.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``tb/jdir_chiplet.sv``     Package ``jdir_chiplet_pkg``: flit builders, the scoreboard interface and the chiplet partner model
``tb/jdir_ref_model.sv``   Package ``jdir_ref_model_pkg``: address hash, the exact directory model and the scoreboard
``tb/jdir_tb.sv``          Module ``jdir_tb``: clocks, the block, the channel driver, the test register driver and the tests
=========================  ====================================================

1.2 Clocks and stimulus timing
------------------------------

``clk`` runs at ``+period_ns`` (0.909 ns by default), ``shift_clk`` at 5.0 ns
and ``tck`` at 20.0 ns with a 3.7 ns offset, so that ``tck`` is asynchronous
to the other two. Each clock can be stopped low. Every run starts with all
clocks stopped, drives ``rst_n`` low 0.5 ns in so that asynchronous resets
see an edge, pulses ``tap_reset`` for 10 ns to force the functional mode from
any power-up state, starts the clocks and holds ``rst_n`` low for 20 more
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
egress buffer holds 4 to 15 entries (8 by default). It returns its initial
egress credits, one a cycle, only after the first request credit from the
block, and then one credit for each flit it consumes. Consumption can be
random or withheld. It answers every ``INVALIDATE`` with exactly one ``ACK``
with the same tag, after a random or withheld delay, and drops the lines
when the ``INVALIDATE`` arrives. Requests come from a queue that the test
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
Latency                                 In the latency test, a request sampled at edge t is answered at edge t + 9, or its first ``INVALIDATE`` leaves at t + 9 (section 3.6).
Credits                                 A partner never holds more than 8 request or 4 acknowledgment credits, never gets a flit without an egress credit, and never gives more than 15.
Reset                                   From the fifth cycle of ``rst_n`` low until the first credit after the sweep, no flit and no credit leave the block. The first credit comes 256 to 320 cycles after ``rst_n`` rises.
Configuration                           Register reads return the values of section 5.1. Counters must lie in the range that the test sets, and ``PROTOCOL_ERRORS`` equals the bad flits sent since the last clear.
Pass-through                            ``pt_out`` equals ``pt_in`` of the previous cycle in the functional mode.
Test register                           Captured values match section 5.4 and ``tap_tdo`` changes only while ``tck`` is low.
Mode change                             An assertion, active in every run, fails when the bench's copy of the update stage changes while ``clk`` or ``shift_clk`` runs or is high.
Watchdog                                A run fails after 4,000 cycles without an egress flit while requests are outstanding, after 200,000 cycles, or after 5 ms of simulated time.
======================================  ==============================================================================

1.5 Directory model
-------------------

The directory model keeps region entries and line entries with the rules of
the Jacobsite-DIR interface, section 3.2, including the merge of a split
region whose line entries are all shared. It is applied when a response
arrives, because requests to one region are completed in the order of their
responses (section 3.4). The victim choice is left to the block, so a region
is checked exactly only while no set and no line set that it uses can have
overflowed. The model counts every region of a set and every region of a line
set group (address bits 13:10) over all sub-banks, so that the rule does not
depend on the hash, and stops the exact checks of a set with more than 4
regions or a group with more than 2. The coherence checks of section 1.4 stay
on for every region. A region with an injected double error is left out of all
checks on its lines.

The model also counts the rows that each outcome writes, for the mixed run's
figure. A miss allocation, an update that changes an entry and an eviction
each count one row. A line miss in a split region and an eviction that
empties a line entry count two (line and region), a split one plus one for
each present line, and a merge one plus one for each line entry. This is the bench's own count, not a measurement of the block.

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
     - Every chiplet reads both lines of 16 regions in each sub-bank, then
       each channel offers one request every cycle. The eight requests of a
       round go to a random permutation of the eight sub-banks and are reads
       of lines the chiplet already shares, or I/O reads, so no row changes.
       Regions rotate within a sub-bank so that no two requests to one region
       are in flight together. The throughput is counted over a 2,000-cycle
       window after 300 cycles at full rate. The run fails if the model sees
       a row write in the window.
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
       write with invalidations, eviction). Design review cases DR-2 (sharers
       1 to 7, a write and 31 more requests with delayed acknowledgments),
       DR-3 (a write 0 to 5 cycles behind a split, and requests 0 to 5 cycles
       behind the request that starts a merge), DR-4 (a miss in a full set
       and writes to all four ways 0 to 3 cycles later), DR-6 (a grant held by
       withheld egress credits while another chiplet writes the line), an
       eviction that must not pass a pending write grant, a full in-flight
       table whose oldest request needs a victim entry (both orders), and a
       merge beside a neighbouring region that is read during the merge.
   * - ``+test=ecc``
     - Injection through ``INJECT``: a single error in the region store
       (corrected, counted, cleared), a double error in one way while the
       other three ways of its set are written, a double error in a line entry
       (exactly one ``ERROR``), a single error in a line entry, and the error
       flags in the test register.
   * - ``+test=credits``
     - A partner with 4 egress credits and one with 15, each withholding, gets
       exactly that many flits. All partners withhold egress for 300 cycles in
       traffic. ``SCRATCH``, ``ID``, ``STATUS``, read-only and unused registers
       in traffic. Four bad opcodes of both classes, counted and cleared, then
       65,600 bad flits, after which ``PROTOCOL_ERRORS`` must read 0xFFFF.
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

The figures that the runs print are given in the following table. The
target of at least 950 lookups per 1,000 cycles in each sub-bank is judged
on the workload run.

==============================  ===========  ================  ===================
Figure                          Value        Run               Note
==============================  ===========  ================  ===================
``lookups_per_kcycle``          8000         ``workload``      1000 a sub-bank
``subbanks``                    8            ``workload``      ``jdir_pkg::TOTAL_SUBBANKS``
``lookups_per_kcycle``          1838         ``mixed``
``rows_written_per_kcycle``     2063         ``mixed``         Model count
``rows_per_lookup``             1.122        ``mixed``         u of section 3.6
==============================  ===========  ================  ===================

4 Results
=========

4.1 Sign-off simulator
----------------------

The results on the RTL in the sign-off simulator (Verilator 5.046) are given
in the following table. The RTL was still changing while these runs were
made, and the table holds the last set. All eleven runs took 4.6 s of
simulation together.

=======================================  ========  ======  ======================================
Run                                      Cycles    Time    Result
=======================================  ========  ======  ======================================
``+test=workload``                       3,134     0.2 s   pass
``+test=mixed``                          4,002     0.3 s   pass
``+test=shift``                          2,323     0.2 s   pass
``+test=resets``                         16,210    0.9 s   pass
``+test=tap``                            4,858     0.3 s   pass
``+test=collisions``                     9,690     0.5 s   fail, latency (section 4.3)
``+test=ecc``                            846       0.1 s   pass
``+test=credits``                        10,578    0.6 s   pass
``+test=random +seed=1``                 12,698    0.7 s   pass, 5,000 exact checks
``+test=random +seed=2 +pool=victim``    6,638     0.4 s   fail, hang (section 4.3)
``+test=random +seed=4 +pool=victim``    5,435     0.3 s   fail, false response (section 4.3)
=======================================  ========  ======  ======================================

The eleven runs reach 1,366 of the 1,379 line coverage points of the RTL
(99.1%) in the sign-off simulator's line coverage. The 13 points left are in
``jdir_lookup_pipe``, ``jdir_split_merge`` and ``jdir_config``. Branch
coverage was not measured.

4.2 Four-state simulator
------------------------

The first nine runs were also run in the four-state simulator, with the same
results. The runs ``resets``, ``tap`` and ``shift`` were run again with the
block's registers and memories started from three random two-state values,
and all passed. These runs are not part of sign-off.

4.3 Misses
----------

The following misses of the RTL stay in the runs until they are fixed.

================================  ======================================================================================
Run                               Miss
================================  ======================================================================================
``collisions``                    Every uncontended request is answered 9 cycles after it is sampled, and a write's first ``INVALIDATE`` leaves after 9 cycles. Section 3.6 of the interface gives 10. Either the block or the interface must change.
``random +seed=2 +pool=victim``   The block stops answering at cycle 2,638 with 86 requests outstanding, no ``INVALIDATE`` open, every request credit held by the block and egress credits free on every channel. Seeds 3, 6 and 9 hang the same way.
``random +seed=4 +pool=victim``   A ``GRANT_SHARED`` with tag 0 reaches chiplet 0 with no request of that tag, a request of another chiplet to the same set is never answered, and later responses to its region overtake it. With seed 7 the same false response carries the address of another line and grants it while a third chiplet holds it exclusive.
================================  ======================================================================================

The following misses were found outside the sign-off runs, by starting the
sign-off simulator with random values in every uninitialised variable
(``+verilator+rand+reset+1`` for all ones, ``+verilator+rand+reset+2`` with
``+verilator+seed`` 1 to 11, on a build with ``--x-initial unique``). The
gate-level runs of sign-off start the same way.

==========================  ======================================================================================
Start state                 Miss
==========================  ======================================================================================
All ones, seed 3            Channel 0 drives ``tx_valid`` and ``rx_credit`` high from the fifth cycle of ``rst_n`` low onwards. From all ones the block never returns a credit.
Seeds 1 and 8               The first credit comes 240 cycles after ``rst_n`` rises, before a 256-cycle sweep can have ended.
Seed 9                      An assertion of the RTL (request queue overflow in ``jdir_subbank``) stops the run 17 ns in, before ``rst_n`` has acted.
==========================  ======================================================================================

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
``PROTOCOL_ERRORS`` without saturation               Configuration
Mode changed with ``clk`` running (bench edited)    Mode change assertion
==================================================  ===========================================================

On the RTL, the latency and watchdog checks and the unknown-tag and order
checks have failed, as section 4.3 lists.

5 Limits of the bench
=====================

The bench does not check ``scan_out``, because the RTL has no scan chains.
A victim choice is not predicted, so regions in overflowing sets get the
coherence checks but not the exact ones. ECC counters are checked against a
range, because the interface does not say whether a lookup that reads an
errored row more than once counts it more than once. The random start state
of section 4.2 and 4.3 was applied by hand and is not part of the runs.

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
* The interface does not say what a request to a region whose entry has a
  double error gets. The bench accepts ``ERROR`` or a normal response and
  drops the region from all checks, although a new entry for that region
  can grant a line that a chiplet still holds.
* A response held at the top by a chiplet that withholds egress credits also
  holds back other chiplets' responses from the same sub-bank. The interface
  does not forbid this, and the ``credits`` run tests one chiplet at a time.
