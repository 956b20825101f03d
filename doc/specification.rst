.. ===========================================================================
.. specification.rst : Jacobsite-DIR architecture and implementation plan
.. ===========================================================================

=============================
Jacobsite-DIR specification
=============================

Jacobsite-DIR is the home coherence directory on the I/O die of a
multi-chiplet server processor. It tracks which of 8 compute chiplets hold
each 64-byte line of a 48-bit physical address space, and grants read and
write permission by invalidation. It moves no data. The die carries two
copies of the block. The directory keeps one entry for each 1 KB region (16
lines) and splits a region into line entries when a chiplet writes a region
that others share. The block is built for ASAP7 at 1.1 GHz and holds about
310,000 cells and 34 SRAMs.

What is seen at the ports and registers (port lists, flit formats, request
outcomes, collisions, configuration registers, the test register and the
reset behaviour at the pins) is given in the Jacobsite-DIR interface and is
not repeated here.

Figures without a mark are derived here from the ASAP7 Liberty and LEF files
or from other figures of this document. A figure marked as an estimate has
not been produced by a run yet. Every figure that rests on the fakeram SRAM
Liberty is an estimate, because those files are typical-only.


1 Design
========

1.1 Levels
----------

The block is built in two levels. The partition is one directory bank,
hardened once and placed four times. The top holds the flit channels,
hashing, the crossbar, invalidation fan-out, the outstanding table, the test
register, clock control and the pass-through flops. The levels are listed in
the following table. The cell counts are estimates and are replaced by the
first synthesis of each level.

===========  ==============  ==============================================  ===================  =====
Level        Module          Instances                                       Own cells            SRAMs
===========  ==============  ==============================================  ===================  =====
partition    ``jdir_bank``   ``u_bank0`` (NW), ``u_bank1`` (NE),             70,000 (estimate)    8
                             ``u_bank2`` (SW, MX), ``u_bank3`` (SE, MX)
top          ``jdir_top``    1                                               31,000 (estimate)    2
block                                                                        311,000 (estimate)   34
===========  ==============  ==============================================  ===================  =====

1.2 Sizing parameter
--------------------

The number of sub-banks in a partition is ``jdir_pkg::SUBBANKS``. It is
planned at 2 and accepted at 1 or 2. At 2 the block has 8 sub-banks and
takes 8 lookups a cycle, and at 1 it has 4 and takes 4. The parameter is set
in the package only and is never overridden at an instance, because a
hardened partition is instantiated without parameter overrides. A bank takes
its index from the tie-off port ``bank_id`` and never from a parameter. The
global sub-bank index is given in the Jacobsite-DIR interface, section 1.2.


2 Units
=======

2.1 Top
-------

The units of ``jdir_top`` are listed in the following table.

==============================  ========  =============================================================
Unit                            Copies    Function
==============================  ========  =============================================================
``jdir_rx_port``                8         Ingress flit register, request and acknowledgment buffers, a queue for each sub-bank, decode
``jdir_hash``                   1         Global sub-bank index, the XOR of region address bits 47:10 taken in groups of log2(sub-banks of the block) bits from bit 10 up, the last group padded with zeros
``jdir_request_crossbar``       1         Matches the ports' sub-bank queues to the sub-banks, one request a sub-bank a cycle
``jdir_response_arbiter``       8         Chooses among responses, invalidations and configuration replies for one egress port
``jdir_invalidation_fanout``    1         Turns a target vector into ``INVALIDATE`` flits and counts acknowledgments
``jdir_outstanding_table``      1         256 entries, records in two 1R1W SRAMs, acknowledgment counts in flops
``jdir_tx_port``                8         Egress flit register and credit counter
``jdir_config``                 1         Configuration packets, counters, error injection
``jdir_test_register``          1         The block's segment of the chip test register, on ``tck``
``jdir_clock_control``          1         Group clock multiplexers and the shift stagger chain
``jdir_pass_through``           1         1,088 flops on ``clk`` at the center of the spine
``jdir_reset_sync``             1         ``rst_n`` synchronizer and distribution register
==============================  ========  =============================================================

2.2 Partition and sub-bank
--------------------------

A partition contains ``SUBBANKS`` copies of ``jdir_subbank`` and the
registers on its ports. The units of a sub-bank are listed in the following
table.

==============================  =============================================================
Unit                            Function
==============================  =============================================================
``jdir_lookup_pipe``            Stages 5 to 9, one operation issued a cycle, row writes and bypass
``jdir_inflight_table``         16 entries, check and allocate in one cycle, waiting chains, replay
``jdir_split_merge``            Splits a region into line entries, merges them back, walks split victims
``jdir_plru``                   Pseudo-LRU flops, 3 bits a region set and 1 bit a line set
``jdir_ecc_encode``             SEC-DED (64,57) check bits of every written entry
``jdir_ecc_decode``             Syndrome, single-error correction and double-error flag of every read entry
==============================  =============================================================

SRAMs, clock gates, clock multiplexers, lockup latches, delay cells and
synchronizers are instantiated only through the wrappers ``jdir_sram_*``,
``jdir_clock_gate``, ``jdir_clock_mux``, ``jdir_lockup_latch``,
``jdir_clock_delay`` and ``jdir_sync``.


3 Pipeline
==========

3.1 Stages
----------

A request passes nine register stages from the ingress pin to the egress
pin. Cycle n of the following table ends at the rising edge t + n - 1 of
``clk``, where its result is registered. The ingress register samples the
flit at edge t, and the chiplet samples the response at edge t + 9. This is
the latency of the Jacobsite-DIR interface, section 3.6, for a request that
meets no collision, no full buffer and no other flit for its egress port. It
is one cycle inside the limit of 10 cycles from request flit to grant or
invalidation flit, because the partition's output register is also the
register of its state decision.

=====  =========  ===========  ==============================================================
Cycle  Edge       Level        Work in the cycle, register at its end
=====  =========  ===========  ==============================================================
1      t          top          ``rxN_flit`` ingress register, sub-bank hash
2      t + 1      top          Decode, sub-bank queue (bypassed when empty), match of the next offers
3      t + 2      top          Crossbar arbitration, spine request register
4      t + 3      partition    Partition input register
5      t + 4      sub-bank     In-flight check and allocate, operation select, SRAM address and enable
6      t + 5      sub-bank     SRAM read, read data register
7      t + 6      sub-bank     ECC correction, tag and lock compare
8      t + 7      sub-bank     State decision, new row, response or invalidation request (partition output register)
9      t + 8      both         Row write into the SRAMs, egress arbitration or outstanding-table allocation, ``txN_flit`` egress register
--     t + 9      chiplet      Response sampled by the chiplet
=====  =========  ===========  ==============================================================

The path of cycle 9 runs from the partition's output pins across the spine
and through the egress arbitration. It is the top's worst path after
placement. A register at the top's end of the partition's
response and invalidation channels would cut it and bring the latency to
the 10 cycles of the limit, but it lengthens both credit loops by a cycle,
so it needs a fifth credit in each (about 1,260 more flops at the top).

The SRAM read in cycle 6 rests on the fakeram Liberty, which gives 218 ps
from clock to read data and 50 ps of input setup at a typical corner. The
remaining 690 ps of the 909 ps period are an estimate at SS until a slow
corner model of the macros exists.

A ``WRITE`` that needs invalidations leaves cycle 8 as an invalidation
request. The outstanding table is allocated in cycle 9, and the first
``INVALIDATE`` is sampled by its chiplet at edge t + 9 as a response would
be. The grant follows the last acknowledgment.

3.2 Store port and lookup rate
------------------------------

The region and line SRAMs are single-port, and every lookup presents its
sets to all four SRAMs of its sub-bank in cycle 5. A row write uses the port
in cycle 9 of its operation, and in that cycle the sub-bank issues nothing. One write cycle can
write a region row and a line entry together, because they are in different
SRAMs. The reset sweep takes the port for 256 cycles.

A sub-bank therefore takes one lookup a cycle while nothing is written. When
u is the number of port cycles per request lookup that are not request
lookups, it takes 1/(1+u) lookups a cycle. For ordinary requests u is the
number of row-write cycles per lookup. Each operation of the split/merge
engine also takes a read cycle at stage 5, so a split or merge adds its read
cycles to u as well as its writes. The rate for some values of u is given in
the following table. The block figures are for 8 sub-banks.

=====  ======================  ==========================  ===========================
u      Lookups a cycle         Lookups per 1,000 cycles,   Lookups per 1,000 cycles,
                               one sub-bank                block at 2 sub-banks
=====  ======================  ==========================  ===========================
0      1.000                   1,000                       8,000
0.3    0.769                   769                         6,154
0.5    0.667                   667                         5,333
1      0.500                   500                         4,000
=====  ======================  ==========================  ===========================

The requests that take port cycles besides their own lookup are listed in
the following table. Ordinary mixed traffic has u between 0.3 and 1.

==============================================================  ==================================================
Request                                                         Port cycles besides the lookup
==============================================================  ==================================================
``READ`` whose requester and line are already recorded           0
``IOREAD``, ``EVICT`` of a shared region                        0
``READ`` that adds a sharer or a present line                   1 (region row)
``READ`` or ``WRITE`` region miss                               1 (region row), and the victim's invalidation
``WRITE`` that takes a region from its other holders            1 (region row)
``READ``, ``WRITE`` or ``EVICT`` that changes a line entry      1 (line entry, and the region row in the same cycle when the region entry changes)
``WRITE`` that splits a region                                  1 (region row), and the split job
==============================================================  ==================================================

The split/merge engine issues its own operations, listed in the following
table with their port cycles. A split installs the line entry of every
present line, the written line included. A merge checks every present line,
deletes the entries it found and rewrites the region. A split victim deletes
every present line and sends one region invalidation.

==============================  ===========  ==============================================
Engine operation                Port cycles  Use
==============================  ===========  ==============================================
Install one line entry          2            Split
Check one line entry            1            Merge
Delete one line entry           1 or 2       Merge, split victim (the write only if found)
Rewrite the region entry        2            Merge
Region invalidation             1            Split victim
==============================  ===========  ==============================================

An install that finds every way of its line set locked is issued again later
and takes its cycles again.

3.3 Row-write bypass
--------------------

A lookup addresses its row in cycle 5 and can write it in cycle 9, so up to three
older row writes of the same sub-bank can land between its read and its own
write. A lookup therefore compares its region set and line set with every
row that is written while it is in stages 6, 7 and 8, and uses the written
row in place of the one it read. A row written while the lookup is in the
SRAM (stage 6) is taken as stored and decoded with it. A row written while it
is in stage 7 or 8 is taken as corrected entries. A way that an older
operation writes is never chosen as a victim by a younger one in the same
window. This bypass covers both ways of a region row, so the way that a
write does not change is always written back current.


4 Memories and entries
======================

4.1 Macros
----------

The 34 SRAMs are ASAP7 fakeram macros, listed in the following table. The
sizes are those of the macros' LEF files. The shipped simulation models OR
each write into the old word and the shipped register-file model has the
wrong ports, so the project keeps its own models of all three macros and
names them at both levels.

==========================  ======================  ============  =====  ===============  ==========
Role                        Macro                   Per sub-bank  Total  Size (um)        Area (um2)
==========================  ======================  ============  =====  ===============  ==========
Region store, 2 ways a row  ``fakeram_256x128``     2             16     16.72 x 84.00    1,404.5
Line store, 1 way a macro   ``fakeram_256x64``      2             16     16.72 x 42.00    702.2
Outstanding table (top)     ``fakeregfile_128x64``  --            2      8.36 x 33.60     280.9
==========================  ======================  ============  =====  ===============  ==========

A partition at 2 sub-banks holds 4 x 1,404.5 + 4 x 702.2 = 8,426.9 um2 of
SRAM (section 9.1).

4.2 Entry formats
-----------------

Every entry is a 64-bit word with 57 data bits and 7 check bits. The region
store has 256 sets of 4 ways. Region SRAM m (0 or 1) holds ways 2m in bits
63:0 and 2m + 1 in bits 127:64 of a row, so a lookup reads all four ways of
its set in one cycle. The line store has 256 sets of 2 ways, and line SRAM m
holds way m. The fields of a region entry are given in the following table.

=======  ===========  =====  ==============================================
Bits     Field        Width  Contents
=======  ===========  =====  ==============================================
63:57    check        7      SEC-DED check bits
56:27    tag          30     Address bits 47:18
26:24    state        3      0 invalid, 1 shared, 2 exclusive, 3 split
23:16    sharers      8      One bit a chiplet
15:0     present      16     One bit a line of the region
=======  ===========  =====  ==============================================

The fields of a line entry are given in the following table.

=======  ===========  =====  ==============================================
Bits     Field        Width  Contents
=======  ===========  =====  ==============================================
63:57    check        7      SEC-DED check bits
56:45    spare        12     Zero
44:11    tag          34     Address bits 47:14
10:8     state        3      0 invalid, 1 shared, 2 exclusive
7:0      sharers      8      One bit a chiplet
=======  ===========  =====  ==============================================

The region set is address bits 17:10 and the line set is bits 13:6, so the
16 lines of a region fall in 16 different line sets.

4.3 Error correction
--------------------

The code is SEC-DED (64,57). Bits 62:57 are Hamming check bits and bit 63 is
the overall parity, and data bit i sits at the i-th Hamming position that is
not a power of two. The all-zero word is then the codeword of an invalid
entry, and the reset sweep writes zero words.

Because the macros have no write mask, a write of one way also rewrites the
other way of its row. That way is written back as it was read, corrected if
its syndrome showed a single error. If it showed a double error it is written
back with its stored bits unchanged, so that the error stays detected. A way
with a double error matches no request and is never a victim (section 5.4).
A lookup that misses in a set holding such a way, in the region store or in
the line store of a split region, is answered with ``ERROR`` in stage 8 and
writes no row, takes no victim and leaves the pseudo-LRU bits as they were.
The counters, the ``ERROR`` response and error injection are described in the
Jacobsite-DIR interface, sections 5.2 and 5.3.

4.4 Outstanding table
---------------------

The outstanding table keeps one record for each invalidation request that
waits for acknowledgments. It has 256 entries, with even indices in one
register-file macro and odd indices in the other, so it takes two
allocations and two completions a cycle. Acknowledgment counts are in flops.
Each in-flight entry has at most one outstanding record, so at most
8 x 16 = 128 records are in use at 2 sub-banks and the table is never full.

Each half takes one acknowledgment a cycle, whatever the egress ports do,
because a chiplet may hold an ``INVALIDATE`` in its buffer until its
``ACK`` has gone out. When the last acknowledgment of a grant arrives, its
record is read into a queue of four completed grants ahead of the egress
arbitration. If that queue is full, or another grant of the half waits,
the grant waits in its entry with a waiting flag. While the queue has room,
one waiting grant a cycle is read: the lowest waiting index of the half
(outstanding index bits 6:1) above the one read last from the waiting
grants, else the lowest waiting index. After ``rst_n`` the first is the
lowest. A grant for a chiplet that does not free its buffer therefore holds
up later grants of its half, but never an acknowledgment.

4.5 Request crossbar
--------------------

Each ingress port keeps its requests in one 8-entry queue, in arrival order
for each destination. The crossbar matches ports to destinations a cycle
ahead of each offer, from the destinations that each port can offer next.
Each sub-bank first takes its turn port, (sub-bank + turn) mod 8, where the
turn advances every cycle, so every port reaches every sub-bank within 8
cycles. Each destination still unmatched then grants one of the ports still
unmatched, the lowest at or above its turn port, and a port with several
grants takes the lowest destination. A matched offer is accepted unless the
configuration unit is busy.


5 Ordering and the in-flight table
==================================

5.1 Check and allocate
----------------------

Every sub-bank has a 16-entry in-flight table. In cycle 5 a new request is
compared with every entry by region address (bits 47:10) and, in the same
cycle, allocated an entry. The compare sees an entry allocated in the
previous cycle, so two requests to one region issued back to back are
ordered. A new request whose region is chosen as a victim in that same
cycle waits one cycle, and then finds the victim's entry.

At one lookup a cycle without invalidations an entry lives from cycle 5 until
the release that follows its egress register, about 8 cycles, so about 8
entries are busy. The other entries hold waiting requests, requests that wait
for acknowledgments and victims.

5.2 Waiting and replay
----------------------

A request that matches a live entry takes an entry of its own, joins the
region's chain behind the last matching entry and issues no lookup. When the
entry it waits for is freed, it is replayed through stage 5, so the requests
to one region are looked up in the order in which they arrived. Stage 5
chooses in this order: an operation of the split/merge engine, a replayed or
retried request, then a new request.

A lookup that cannot finish in stage 8 is retried. This happens when every
way of its set is locked, when no entry is free for its victim, or when its
outcome needs the split/merge engine while the engine is busy. The request
keeps its entry and is issued again after an entry of the sub-bank is freed
or the engine goes idle, counting such events of the previous cycle too.

5.3 Holding to egress
---------------------

An entry is held until the top releases it through ``cmp_release``, which
happens in the cycle after its response has left the egress register, or
after the last acknowledgment for an invalidation request without a grant.
A later invalidation of the same line therefore cannot overtake a grant that
waits for egress credits.

5.4 Victims
-----------

A region miss in a full set evicts the pseudo-LRU way among the ways that are
not locked. A way is locked in any of these cases:

- its region has an in-flight entry that is being or has been looked up,
  including a request past stage 7 that waits for acknowledgments or for its
  egress port, or a victim; entries that only wait or retry lock nothing,
  because a split's line install could otherwise wait for requests that wait
  for the split
- it holds a double error
- an older operation writes it within the bypass window of section 3.3

If every way is locked, the miss is retried as in section 5.2. A request
that waits for a region chosen as a victim, and has not been looked up, is
put behind the victim in the next cycle, and no replay issues in that cycle.
No region is evicted in the cycle after a line victim, so that one region
never has two victims at once. The victim
region enters the in-flight table in an evicting state in the cycle it is
chosen, and requests in stages 6 and 7 whose region matches it are replayed.
It stays until its last acknowledgment, or is freed at once if it had no
sharers. Its sharers get a region ``INVALIDATE`` with its present lines. A
split victim is handed to the split/merge engine, which deletes its line
entries, collects their holders and sends one region invalidation.

A line miss in a full line set evicts a line entry by the same rules. A line
entry is locked while its region is in the in-flight table, and while it
holds a double error. Its holders are invalidated for that line, and the
region entry that owned it keeps its present bit, which then marks a line
that is held by no chiplet.

5.5 Reserved entry
------------------

One of the 16 entries is kept for evictions, region and line alike. A new
request is allocated only while at least two entries are free, so requests
and merges never take the last one. A victim takes any free entry. A miss
whose victim finds no entry free is retried. Without the reserve, 16 misses
could hold every entry while each waits for an entry for its victim.

5.6 Split and merge
-------------------

A ``WRITE`` to a shared region with other sharers writes the region as split
and starts a split job in the engine. The request holds its region's entry
until the engine has installed the last line entry, as well as until its
grant has left. The engine runs one job at a time and issues every line
install, check, delete and region rewrite through stage 5 like a lookup. Each
is a fresh read-modify-write with the same bypass as a request, so the other
way of a region row is current when it is written.

A merge is started by the request that can leave every line entry of a split
region shared: a ``READ`` that takes a line from its exclusive owner, or an
``EVICT`` by the exclusive owner of a line while other lines stay present. The
merge runs under that request's entry, which is freed only when both the
response has left and the merge has written its last row, so no request to
the region can come between. The engine reads the line entry of every
present line, and stops without a write if one is exclusive. Otherwise it
deletes the line entries it found and rewrites the region as shared with the
union of their sharers and their lines, or as invalid if none was found.

A request that needs the engine while it is busy is retried (section 5.2).

A valid line entry always belongs to a present line of a split region in its
own sub-bank. A split installs entries only for present lines, and a line
miss sets the present bit of the line whose entry it installs. An entry
leaves the store in one of three ways. An eviction that empties it clears its
present bit in the same row write, a merge deletes every entry it finds
before it rewrites the region entry, and a split victim's entries are deleted
by the engine. A line victim keeps its region's present bit, so a present
line may have no entry, but never the reverse. There are two exceptions. The
entries of a split victim outlive its region entry until the engine has
deleted them, and the victim's in-flight entry locks them and holds back
every request to its region meanwhile. The entries of a split region whose
region entry holds a double error stay until the next reset sweep, but every
request to that region misses in a set holding a double error and is
answered with ``ERROR``. A lookup that is served therefore never finds a line
entry for a line that its region entry does not mark present. For the same
reason, a line miss or a line install never finds an entry of its own line
except one with a double error, which makes a request's miss an ``ERROR``.


6 Clocks and modes
==================

6.1 Clocks
----------

The block has three clocks, which enter on the south edge. They are given in
the following table with the generated clocks of the shift mode.

===============  ============  ===================  ===================  =============================================
Clock            Period (ns)   Setup uncertainty    Hold uncertainty     Use
===============  ============  ===================  ===================  =============================================
``clk``          0.909         27 ps                8 ps                 Function and capture, 1.1 GHz at SS, 0.63 V, 100 C
``shift_clk``    5.0           150 ps               10 ps                Scan shift, 200 MHz
``tck``          20.0          150 ps               10 ps                Test register, 50 MHz, asynchronous to both
``shift_g0``..4  5.0           150 ps               10 ps                Group clocks in shift, generated from ``shift_clk``
===============  ============  ===================  ===================  =============================================

A partition has one clock pin, ``clk``, driven by its group's multiplexer.
Its SDC names that clock ``clk`` in every mode.

6.2 Modes
---------

The update stage of the test register sets the mode (Jacobsite-DIR interface,
section 5.4). What each mode times is given in the following table.

=========  ==================  ===================================  =============================================================
Mode       Group clocks        Port budgets in force                Exceptions
=========  ==================  ===================================  =============================================================
func       ``clk``             flit, pass-through, test register    None
shift      staggered taps      scan, test register                  Functional paths between groups are false, chain tails offset
capture    ``clk``             flit, pass-through, test register    None
=========  ==================  ===================================  =============================================================

In shift mode the scan flops still carry D setup and hold in their Liberty.
A functional path between two groups (through a partition's ``req``,
``rsp``, ``inv``, ``cmp`` or ``cfg`` pins) would need about 1 ns of hold
delay at FF, which would break the functional period. These paths are false
in shift for that reason, and a structural check confirms that every register
they reach is a scan flop, whose D input shift does not select. Paths inside
a group stay timed. The flow times one merged mode with ``scan_en``,
``test_mode`` and ``shift_select`` free and the same cross-group exceptions,
so that repair sees shift hold behind clock gates, which an ICG with its test
enable held at 1 would hide. Sign-off times each mode by case analysis.

6.3 Mode change
---------------

The clock multiplexers are plain AND-OR cells, so a mode may change only
while ``clk`` and ``shift_clk`` are both stopped low. The procedure is:

1. Stop ``clk`` and ``shift_clk``, both low.
2. Shift the new mode into the test register and update it (``tck`` runs
   independently of the stopped clocks).
3. Start the clock of the new mode no earlier than the rising edge of
   ``tck`` that follows the update edge, so that the mode bits have reached
   every multiplexer, clock gate and scan flop.

After a return to ``func`` from a test mode the ``clk`` domain must be reset
with ``rst_n`` before traffic, because shift has loaded arbitrary state.

6.4 Shift stagger
-----------------

``jdir_clock_control`` sits at the center of the spine. Group 0 (the top)
takes ``shift_clk`` directly, and groups 1 to 4 (``u_bank0`` to ``u_bank3``)
take taps of a delay chain. The requirement is that the earliest shift edge
of group k + 1 arrives at least 200 ps after the latest of group k, at SS and
at FF, also with the 5% OCV derate applied against the gap: the latest edge
of group k late and the earliest edge of group k + 1 early, on the parts of
their clock paths below the pin where the two paths part. About 40 ps of
shift skew within a group at FF (estimate, checked by the stagger script)
and about 40 ps that the derate takes at FF (measured on the routed top)
make each step at least 280 ps at FF.

The rising delays of the candidate cells are given in the following table,
read from the ASAP7 RVT INVBUF Liberty at SS (0.63 V, 100 C) and FF (0.77 V,
0 C). The first pair of columns is taken at 20 ps input slew and 1.44 fF
load. The second pair is the delay inside a chain of the same cell, where
each cell drives its neighbour's input and 0.3 fF of wire and sees its
neighbour's own output slew.

==================  ==========  ==========  ===========  ===========  ==========  ==============
Cell                FF, 20 ps   SS, 20 ps   FF, chain    SS, chain    SS / FF     Cells for
                    (ps)        (ps)        (ps)         (ps)         in chain    240 ps at FF
==================  ==========  ==========  ===========  ===========  ==========  ==============
``BUFx2``           17.1        29.9        12.2         24.9         2.03        20
``HB1xp67``         20.4        39.1        14.1         30.5         2.16        17
``HB2xp67``         28.4        54.0        23.0         48.9         2.13        11
``HB3xp67``         36.5        70.2        32.5         68.2         2.10        8
``HB4xp67``         45.1        88.1        42.7         88.7         2.08        6
==================  ==========  ==========  ===========  ===========  ==========  ==============

Inside a chain a ``BUFx2`` sees edges of about 6 ps at FF, far below 20 ps,
and is about 30% faster than its 20 ps figure. A step sized on the 20 ps
figure (15 cells) would come to only 184 ps at FF. The SS to FF ratio inside
a chain is 2.03 to 2.16 for these cells. The hold margin of group 4 at SS is
largest when the FF step is closest to its bound, so the step uses
``BUFx2``, which has the lowest ratio and the finest grain. It has 24 cells
(three ``jdir_clock_delay`` stages of eight). The first layouts had 21 cells
a step, sized for 240 ps without the derate, and their least FF gap was
220.6 ps underived but 174.5 ps with the derate (run T22 on layout R7), so
three cells were added to each step, about 35 ps at FF and 75 ps at SS. The
first step parts from group 0 at the ``shift_clk`` port buffer, so the
derate takes 5% of group 0's whole tree from its gap, while the later steps
share the chain above them. With 24 cells that gap alone missed (192.0 ps
at FF on layout R10), and two more cells lead the first step, 98 in the
chain.

The chain's cells are placed as fixed, abutted columns beside the
multiplexers, so that each cell drives no more than about 0.3 fF of wire.
The steps and the hold margin of group 4 are derived in the following table.
Group 4's first flop is behind a lockup latch in the top (section 8.2) that
opens on the falling edge of ``shift_g0``. The block is timed for a
``shift_clk`` high time of at least 2.4 ns at the pin (48% of the period),
and the shift constraints place the falling edge there, so a longer high
time only adds margin.

==============================================================  ============  ============
Quantity                                                        FF (ps)       SS (ps)
==============================================================  ============  ============
One step, 24 ``BUFx2`` with the multiplexer input at its tap    295.3         600.3
Shift skew within a group                                       40            60
Gap between groups (step less skew)                             255.3         540.3
Four steps and two lead cells (group 4 behind group 0)          1,206         2,451
Latch opens, least ``shift_clk`` high time                                    2,400
Group 0 tree to the latch (run K9)                                            +470
``DLLx1`` clock to Q (latch opens)                                            +53.4
Four steps and two lead cells                                                 -2,451
Partition's tree to its first flop (layout R10)                               -208
Skew within group 4                                                           -60
``SDFHx1`` SI hold                                                            -8.0
Hold uncertainty                                                              -10
Hold margin at group 4's first flop                                           186
Hold margin with 5% OCV on the chain and both trees (-156)                    30
==============================================================  ============  ============

The latch and flop figures are read from the ASAP7 RVT SEQ Liberty at 20 ps
slew and 1.44 fF. The two tree figures are measured on the routed layouts,
and the others are calculations from the Liberty tables. The stagger script
measures the arrivals and the gaps with and without the derate on the routed
database at SS and FF, and sign-off checks shift hold at group 4's first
flops at every layout.

Each chain tail drives its ``scan_out`` pin through an AND gate with
``test_mode`` and a port buffer, and launches k steps after group 0. A group 4 tail launches about 2.75 ns after the group 0 edge
at SS (four steps, the partition's tree, skew and 86 ps from clock to QN).
Of the 3.0 ns that the output budget leaves, about 0.1 ns then remain for
the route to the south edge after the 150 ps setup uncertainty, which the
top's sign-off checks as output slack in shift mode.


7 Resets
========

7.1 rst_n
---------

``rst_n`` resets the coherence domain, which is every ``clk`` register of the
top and the banks except the pass-through flops. It is synchronized to ``clk`` in two stages by
``jdir_reset_sync``, registered once more and distributed to the top and the
banks as a synchronous reset, so a fall of ``rst_n`` has cleared every
register at the fourth edge. It must stay low for at least 16 ``clk``
cycles with the clock running. Four cycles cover the synchronizer, the
distribution register and the clearing edge, and the other twelve cover the
partners, which reset their channel state from the same ``rst_n`` through
synchronizers of their own and must be idle before the block leaves reset.

``rst_n`` clears the ingress and egress registers, the queues, the credit
counters, the in-flight tables, the outstanding table's valid bits and
counts, the split/merge engine, the pseudo-LRU flops and the configuration
counters. It does not clear the SRAMs, the pass-through flops or the test
register. The pass-through bus is opaque to the block, and its owner
qualifies it.

After release every sub-bank writes all 256 sets of its four SRAMs with zero
words in 256 cycles, which is the reset sweep. From the fourth rising edge
of ``clk`` after ``rst_n`` falls, and during the sweep, no port accepts a
flit, sends a flit or returns a credit.
When the sweep ends each ingress port returns its initial credits (8 request,
4 acknowledgment), one pulse a cycle in each class. The first credit pulse
comes no earlier than 256 and no later than 320 cycles after ``rst_n`` rises.
The egress credit counters start at zero. A partner resets with ``rst_n``,
leaves reset before the sweep can end, and sends its initial egress credits
only after it has received the block's first request credit, so that every
initial credit reaches a counter that is out of reset.

While ``test_mode`` is 1 the ``rst_n`` synchronizer input is held inactive,
so the asynchronous pin cannot disturb a scan test.

7.2 tap_reset
-------------

``tap_reset`` resets the update stage of the test register (and the
``tap_tdo`` flop) to the functional mode. It is asserted asynchronously on
flops with asynchronous reset, which are not on scan chains, so it acts at
power-up while ``tck`` is stopped. It is released in step with ``tck`` by
the chip's test controller, and the test register's port budget covers the
recovery and removal checks of the falling-edge update flops. It must be high
for at least 10 ns, and for at least one ``tck`` period (20 ns) when ``tck``
runs.

7.3 One domain alone
--------------------

The effect of each reset alone on the other domain is given in the following
table.

=============================  ======================================  =============================================
Reset alone                    ``clk`` domain                          ``tck`` domain
=============================  ======================================  =============================================
``rst_n``, functional mode     Cleared and swept                       Unchanged, the mode is kept
``rst_n``, a test mode         Unchanged, the synchronizer is held     Unchanged
``tap_reset``, functional      Unchanged                               Update stage already functional, unchanged
``tap_reset``, a test mode     Returns to functional mode, state       Update stage to functional
                               arbitrary, needs ``rst_n``
=============================  ======================================  =============================================

The status bits that the test register captures cross from ``clk`` to
``tck`` through ``jdir_sync`` synchronizers, and the mode bits are static
whenever a clock runs (section 6.3).


8 Test
======

8.1 Test register
-----------------

The test register segment follows IEEE 1149.1 capture, shift and update. Its
bits and timing are given in the Jacobsite-DIR interface, section 5.4. Its
flops are not on scan chains.

8.2 Scan chains
---------------

Every other flop is a scan flop (``SDFHx1`` to ``SDFHx4``, whose output is
QN, so every flop of a chain inverts). Chains stay inside their group and are
stitched by location after the first global placement, with a flop's
neighbour on its chain sharing its clock leaf where possible. The chains are
given in the following table.

=====  ============  ===========  ==================  ==================================
Group  Level         Chains       Clock in shift      Tail offset from group 0 (FF, SS)
=====  ============  ===========  ==================  ==================================
0      top           0 to 15      ``shift_g0``        0
1      ``u_bank0``   16 to 27     ``shift_g1``        0.29 ns, 0.58 ns
2      ``u_bank1``   28 to 39     ``shift_g2``        0.57 ns, 1.14 ns
3      ``u_bank2``   40 to 51     ``shift_g3``        0.85 ns, 1.69 ns
4      ``u_bank3``   52 to 63     ``shift_g4``        1.13 ns, 2.25 ns
=====  ============  ===========  ==================  ==================================

The offsets are those of the registers' mean shift clock arrivals on layout
R11, as the stagger script measures them.

Chains are balanced within 5% in their group, and no chain holds more than
1,100 flops. A partition has 12 chains, which hold up to 13,200 flops, and
its first synthesis gave 10,855 (about 905 a chain). The top's first
synthesis gave about 15,800 flops, mostly ingress, response and
invalidation buffers, which 12 chains of 1,100 cannot hold. The top
therefore has 16 chains of about 990 flops, and the block has 64 scan ports
in place of the 60 first planned (``TOP_CHAINS`` and ``SCAN_CHAINS`` in the
package).

Each chain of groups 1 to 4 starts at a ``DLLx1`` lockup latch in the top,
transparent while ``shift_g0`` is low. The latch does not invert. The tail
registers of groups 1 to 4 are listed as offset from group 0 for pin timing,
with the stagger as the reason. The scan shift simulation therefore expects a
chain with an odd number of flops to return its input inverted.

8.3 Clock gates and latches
---------------------------

Clock gates are ASAP7 ``ICGx1`` cells behind ``jdir_clock_gate``, with their
test enable on ``scan_en``. The lockup latches are the only latches in the
design and are listed as allowed latches.


9 Floorplan
===========

The block is a die of 538.272 x 336.420 um (1.60:1). Four partitions stand
two by two about a spine that runs the full width, the south pair mirrored
about the x axis so that every partition's pins face the spine. The spine
holds the top's logic, its two register files and the pass-through flops,
which sit at the center next to ``jdir_clock_control``. The sizes below are
derived from the synthesized areas and the data flow. The outlines of
earlier layouts are given in section 9.6.

9.1 Partition
-------------

The partition area follows from its cells and SRAMs at the 63% utilization
target of section 10.3, measured on the final layout. Scan, the clock tree,
hold buffers and repair grow the synthesized cell area by the growth factor
measured on the first routed layouts, and the taps add 1.5%. The derivation
is given in the following table.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
SRAMs, 4 x 16.72 x 84 um and 4 x 16.72 x 42 um  8,426.9 um2
Synthesized cells                               7,711.5 um2
Cells after growth (1.24) and taps (1.5%)       9,705.7 um2
Cells and SRAMs                                 18,132.5 um2
Core at 63%                                     28,781.8 um2
Core height, SRAM column and pipeline strip     109.08 um
Core width                                      263.86 um
Partition outline, on the 0.432 um and 1.08 um  264.816 x 110.160 um
steps with 0.432 um and 0.54 um margins
Partition area (ceiling 29,200 um2)             29,172.1 um2
==============================================  ==============================

The height is set by the data flow of a sub-bank, and the width then by the
area. Each sub-bank takes one half of the partition, 132.4 um wide. Its four
SRAMs stand upright against the partition's far edge in three columns: the
two region SRAMs, then the two line SRAMs one above the other, so that every
column is 84 um high. The columns are R0 in the east half and MY in the west
half, and each column's pin edge faces a 27.3 um strip of logic (a third of
what the three columns leave of the half core's 131.98 um). The
sub-bank's pipeline takes the strips and the 25.1 um of rows between the
columns and the spine edge, where its request and response ports leave the
partition. A lower partition leaves less than 25 um of rows under the
columns, and a taller one, at the same area, gives a die nearer 1.4:1.

The partition's 513 pins stand on its spine edge on M5, each on the free
track nearest the logic that it serves. Sub-bank 0 takes the west half and
sub-bank 1 the east half, and the clock pin is at the middle with the
common controls beside it. At a 48 nm pitch the 264.8 um edge holds 5,517
M5 tracks, of which the pins take 9.3%.

Inside a partition, M5 straps at 1.35 um and M6 straps at 5.4 um reach the
M1 and M2 rails, and M5 straps at 2.7 um run over every SRAM to reach its M4
supply pins. The M6 supply pins span the partition's width, and
the top joins them from M7.

9.2 Die and spine
-----------------

The spine's height comes from its horizontal tracks and does not depend on
the die's width. Beside the center the pass-through bus (1,088 bits) shares
the M4 and M6 tracks with the ports of the two partitions on that side (2 x
512), 2,112 nets in all. Only 52% of those tracks count for them, because the
logic around the center takes the rest, which gives 0.52 x (1/0.048 +
1/0.064) = 19.0 tracks a micron, or 111.4 um. The other needs are smaller:
the pass-through pins of one side edge, on every second M4 and M6 track,
take 59.7 um, and the top's cells, grown by a quarter and filling at most
40% of the spine's rows, take 50.5 um.

The die is derived in the following table. Edge margins of 2.16 um hold the
pins outside the core.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
Spine height, tracks, on two rows               111.78 um
Channel between partitions                      4.32 um
Width, 2 x 264.816 + 4.32 + 2 x 2.16            538.272 um
Height, 2 x 110.16 + 111.78 + 2 x 2.16          336.420 um
Aspect ratio (specified 1.52 to 1.68)           1.60:1
Die area (ceiling 183,000 um2)                  181,085 um2
Partitions' share of the die                    64%
==============================================  ==============================

Since the spine's height is fixed, the aspect ratio can only be raised by
wider and lower partitions at the same area. With a partition h high, the
die is (2 x 29,172 / h + 8.64) / (2 h + 116.1), which gives 1.41:1 at
118.8 um and 1.60:1 at 110.16 um.

9.3 Routes across the die
-------------------------

The channel between the two partitions of a row holds wires only: the
clock and reset trunk in a 2.16 um lane, with a halo of 1.08 um against each
partition, and the supply straps. ``clk``, ``shift_clk``, ``tck`` and
``rst_n`` enter at the south edge in the channel, and the trunk runs 112.3 um up the
channel to the spine and 55.9 um more to the clock control at the spine's
center, 168.2 um in all. The test register's
ports stand beside the channel.

The pass-through bus enters on the west edge and leaves on the east edge in
the spine, each bit at the same height on both edges, so that it runs
straight through the flops at the center. The route from the core edge to
the center flops is 267 um (247.5 um on the die of 1.41:1). Section 10.1 gives
its budget, and the top's sign-off times it on the layout (run G5).

The flit channels, 1,576 pins, stand on the north edge on every second M7
track that the supply straps leave free, packed over 252 um at the middle of
the edge, because the egress side (response buffers, arbiters and the
outstanding table) is at the center of the spine. Each chiplet's ingress and
egress channels take one eighth of that span, chiplet 0 at the west end. The
wires run on M7 over the north partitions for 110.2 um down to the spine.

The 128 scan ports of the 64 chains (section 8.2) are on the south edge. The top's 16 chains take stripes of
the spine, half in each half of the die. Each chain of a partition enters
through a lockup latch of the top, which is placed 3 um off the partition's
edge in front of the partition's scan input pin. For the north partitions
the scan input and output wires cross the south partitions and the spine on
M7.

9.4 Layers
----------

Partitions route on M1 to M6, and the top routes signals on M1 to M7. Over a
partition the top has only M7, which is vertical, so the flit channels run
from the north pins down to the spine on M7, and the scan and clock nets run
up from the south edge the same way. M8 and M9 carry only power.

9.5 Power grid and bumps
------------------------

The top's grid uses M9 and M8 straps, fed by bumps at 50 um pitch over the
whole outline, VDD and VSS alternating in a checkerboard, each bump feeding
the M9 straps under its pad. The grid of bumps is centered on the die, and
every pad lies wholly inside it. Sign-off takes each partition's current at
the partition's center, so the drop there is lowest with a column of bumps
over the partition column's center line, where the M9 straps under the pads
carry the current straight to it. The two center lines are 269.136 um
apart, which is no multiple of the pitch: eleven columns, as many as fit,
stand 15.4 um off them, and the grid dropped 2.349% (VDD) and 2.490% (VSS)
at the workload's power (run C50), over the 1.9% share. Ten columns stand
9.6 um off them, and the plan takes ten. The bump plan is given in the
following table.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
Columns, centered                               10 (11 fit)
Rows, (336.420 - 16) / 50 + 1                   7
Bumps                                           35 VDD, 35 VSS
First bump center                               44.14, 18.21 um
Pads' least distance from the die edge          36.1 um (x), 10.2 um (y)
Columns' distance from the center lines         9.6 um
Feed points, 2 um apart on each pad's straps    840 VDD, 840 VSS
==============================================  ==============================

M8 and M9 carry only supply, in 2.0 um straps eight times in a bump pitch
(6.25 um), VSS 3.125 um beside VDD. The M9 straps are offset so that the
center lines of three straps of a pad's own net lie under each pad, at
-7.81, -1.56 and +4.69 um from a VDD pad's center and the mirror of that
for VSS, so the outer strap has 1.19 um of its 2 um under the pad. The pad
joins each of those straps along its whole length, and the sign-off drop
check takes a feed point every 2 um along each, 24 a pad. M7 straps
carry the supply down to each partition's M6. At the top a partition is a
block whose current enters at the middle of each of its M6 supply pins, so a
VDD and a VSS strap of M7 stand either side of each partition column's
center line, and the M7 pairs repeat 24 times between the two center lines
(11.214 um). The register files sit on those center lines and get M5 and M6
straps of their own under the same M7 pair. Full shift toggling lands on
the SRAM-crowded partitions, where the straps compete with M5 and M6
routing.

9.6 Earlier outlines
--------------------

The first plan was a die of 526 x 324 um (1.62:1) with an 80 um spine. The
first placement (runs P1 and P2) showed that the pass-through bus and the
partition pins need a taller spine, and the outline fixed at RTL freeze
(commit a0bd52a, runs R2 and R3) put the same partition area into a taller
partition, which gave a die of 1.41:1, kept up to layout R7. The outlines
are given in the following table.

==================================  ==================  ==================  ==================
Quantity                            First plan          1.41:1 (R7)         Reshaped
==================================  ==================  ==================  ==================
Partition outline                   257 x 122 um        245.376 x 118.8 um  264.816 x 110.16 um
Spine height                        80 um               111.78 um           111.78 um
Channel between partitions          12 um               4.32 um             4.32 um
Die                                 526 x 324 um        499.392 x 353.7 um  538.272 x 336.42 um
Aspect ratio                        1.62:1              1.41:1              1.60:1
Bumps                               10 x 6              35 VDD, 35 VSS      35 VDD, 35 VSS
==================================  ==================  ==================  ==================

The partition's synthesized cells came out at 7,711.5 um2, against the
8,500 um2 estimate, and the top's at 64,843 cells against 31,000. Since the
freeze the RTL has changed once, at commit 085f412, where the stagger
script's report with the derate (runs T22 and R10) lengthened the stagger
steps (section 6.4). Later RTL changes need a reason from a report, a review
or a failing test.


10 Budgets
==========

10.1 Port budgets
-----------------

The input and output budgets are fractions of the period of the clock that
times each port, as given in the following table. The earliest input change
and the latest output hold are at 0% of the period. Every port is driven by
``BUFx4_ASAP7_75t_R`` and carries 10 fF.

=========================  ===============  ============  =========  ===================
Interface                  Clock            Budget        Time       Modes
=========================  ===============  ============  =========  ===================
Flit channels              ``clk``          45%           0.409 ns   func, capture
Pass-through bus           ``clk``          50%           0.455 ns   func, capture
Test register              ``tck``          40%           8.0 ns     all
Scan                       ``shift_g0``     40%           2.0 ns     shift
=========================  ===============  ============  =========  ===================

The pass-through paths are the tightest. An input leaves 0.909 - 0.455 -
0.027 - 0.036 (``SDFHx1`` setup at SS) = 0.39 ns for the 267 um from the
west edge to the center flops, plus their clock insertion delay. An output
leaves 0.455 - 0.027 - 0.086 (clock to QN at SS) = 0.34 ns for the route to
the east edge, less the insertion delay, which is kept short by placing the
flops next to the clock root.

A partition's port budgets are derived by the project from the top's
floorplan and are not part of the locked limits.

10.2 IR drop
------------

Static IR drop is limited to 3% of the supply at 1.25 times the power of the
full-rate lookup workload, and the same at 1.25 times a random-fill shift
run. Static drop is linear in current, so the limit is 3% / 1.25 = 2.4% at
the workload's own power. The drops of the two levels add, because the
partition's grid is fed through the top's, so the 2.4% is shared as 1.9% for
the top's grid (bumps to the partition's M6) and 0.5% inside a partition (M6
to the rails). The partition's share is the smaller one because its grid
carries only its own current between the M7 straps above it, while the top's
grid carries the current of the whole block from the bumps. The first split,
1.8% and 0.6%, was moved by 0.1% after the layouts of the die of 1.41:1
dropped 0.265% in the partition (run C42) and 1.674% in the top's grid (run
C43), or 1.863% with three feed points under each pad (run C24).

The SRAM power used for IR is given in the following table. These figures
are fixed values and not taken from the fakeram Liberty. The cells' power
comes from the activity of the workload run and of the shift run.

======================  ============  ==========  ====================  ==================
Macro                   Functional    Shift       Partition             Block
                        (each)        (each)      func / shift          func / shift
======================  ============  ==========  ====================  ==================
``fakeram_256x128``     6 mW          0.2 mW      24 / 0.8 mW           96 / 3.2 mW
``fakeram_256x64``      4 mW          0.2 mW      16 / 0.8 mW           64 / 3.2 mW
``fakeregfile_128x64``  3 mW          0.2 mW      --                    6 / 0.4 mW
All SRAMs                                         40 / 1.6 mW           166 / 6.8 mW
======================  ============  ==========  ====================  ==================

10.3 Implementation targets
---------------------------

The targets that the project's own scripts measure are given in the
following table. Sign-off measures timing, IR drop and the physical checks.

===============================  ==================================================================
Target                           Limit
===============================  ==================================================================
SLVT cells                       At most 25% of the cells of each level
Clock skew                       60 ps within each stagger group, 120 ps across all ``clk`` registers
Shift stagger                    At least 200 ps between groups at SS and FF, with and without 5% OCV (section 6.4)
Hold buffers                     Under 7% of the cell area of each level
Partition utilization            63% within 2 points, cells and macros over the core, final layout
Channels between partitions      At most 12 um
Die outline                      1.52:1 to 1.68:1 (section 9.2)
Scan chains                      Within groups, balanced within 5%, at most 1,100 flops
Static IR drop                   1.9% top grid, 0.5% partition, at workload power (section 10.2)
Sustained throughput             At least 950 lookups per 1,000 cycles in each sub-bank
===============================  ==================================================================

10.4 Throughput
---------------

The sustained workload is the full-rate lookup workload. After a warm-up that
records the sharers, it offers one request on every ingress channel in every
cycle. At 2 sub-banks the eight requests of a cycle go to the eight
sub-banks in a random permutation. At 1 sub-bank the eight requests of a cycle
go two to each of the four sub-banks in a random arrangement. The requests are
lookups that leave their entries unchanged (reads by chiplets that already
share the region, and ``IOREAD``), so u is 0. The
testbench run ``+test=workload`` prints ``FIGURE lookups_per_kcycle`` over
its steady window and ``FIGURE subbanks``, and fails if a row is written. The
target is 950 per sub-bank, which is 7,600 for the block at 2 sub-banks and
3,800 at 1. Its activity gives the functional power for IR.

The run ``+test=mixed`` uses independently hashed addresses and ordinary
mixed traffic and prints the same figures with ``FIGURE
rows_written_per_kcycle`` and ``FIGURE rows_per_lookup``. Its rows are those
that the reference model writes, so it does not count the split/merge
engine's read cycles, and the measured rate of a split-heavy mix can lie
below 1/(1+u) for the printed u.


11 Model checking
=================

11.1 Models
-----------

The message protocol and the sub-bank pipeline are model-checked in Murphi.
``make model`` runs the models outside CI. They check ownership, data, order
and deadlock.

The protocol model covers 2 chiplets and one region of 2 lines, with finite
queues and credits in both ingress classes and in egress. A message that a
state does not expect is an error.

The pipeline model covers one sub-bank cycle by cycle, with the in-flight
table, victims, the row-write bypass, the split/merge engine and a full
table, at the smallest sizes where requests collide. It holds only the stalls
and bypasses given in sections 3 and 5.

11.2 Findings
-------------

Both models pass with every rule of this specification in place: the
protocol model explores 2,196,396 states in 38 s and the pipeline model
15,068,888 states in 168 s (``make model``, 2 threads). To keep each run
under five minutes, each chiplet has at most one request outstanding, the
competing regions are only read, and I/O reads, configuration packets, ECC
and line-store victims are left out. The deadlock check stops traffic in
any state and requires every run to reach idle, so a livelock is not
caught.

Each rule was then switched off in turn. The results are given in the
following table, and each counterexample has a testbench case in the
collisions run.

============================================  ========  ==================================================================
Rule switched off                             Model     Result
============================================  ========  ==================================================================
Victim choice skips a region still in flight  both      Order fails: a victim's invalidation overtakes a grant waiting for credit
Entry held until the grant leaves egress      protocol  Order fails: a write's invalidation overtakes a read grant
Initial egress credits after the first        protocol  Deadlock: credits sent during the sweep are lost
request credit
Engine row writes as fresh read-modify-write  pipeline  Stale row: a merge overwrites a newer write to the other way
Split holds its entry to its last line row    pipeline  Undecided: the model stops on a fault of its own
One entry kept for victims                    both      No counterexample at one request a chiplet, pipeline run timed out
============================================  ========  ==================================================================

The reserved victim entry therefore rests on the reasoning of section 5 and
on the testbench, not on a model counterexample.


12 Known weaknesses
===================

The following weaknesses are known from the derivations above and are not
settled by a run.

- The hold margin of group 4 at SS depends on the fixed, abutted placement of
  the stagger chain and on the chip's ``shift_clk`` high time. At the least
  high time of 2.4 ns the derivation of section 6.4 gives 186 ps, and 30 ps
  with OCV on the chain and both trees.
- The SS to FF delay ratio of buffers inside a chain is 2.03 to 2.16, more
  than the 1.8 to 2.0 assumed before this derivation.
- The pass-through output path leaves about 0.34 ns, less the clock
  insertion delay, for 267 um of route (DR-22 of the design review). The
  layout meets it with LVT repeaters.
- The SRAM timing of cycle 6 rests on the typical-only fakeram Liberty.
- The mixed run's u does not count the engine's read cycles (section 10.4).

The following faults and misses are known from runs and stay open. The
figures of the final layouts are those of run G5 (``make signoff``), whose
commit and results the README gives.

- The top's grid misses its 1.9% share: 2.145% (VDD) and 2.204% (VSS) at the workload's
  433.2 mW with ten columns of bumps, the best of three bump plans (runs
  C50 to C52, section 9.5). Sign-off takes each partition's power of its
  own whole run, 88.26 mW, at the partition's center, and the two center
  lines are 269.136 um apart, no multiple of the 50 um pitch, so no column
  of bumps stands over both. The partitions' own grids spread that current
  in the layout, which the top's analysis does not see. The miss stands in
  ``signoff/pending``, and the top is not signed off while it stands.
- Global routing ends with overflow against the router's reserve at both
  levels, the top's at the egress logic and the pass-through repeaters
  right of the spine's center. The spine's track count leaves out the nets
  that cross the cut beside the center besides the bus and the partition
  ports (DR-23), and the area ceiling leaves no room for the 131.8 um of
  spine that they would need. Trials of placement density, routing reserve,
  pin spread and timing weights moved the overflow but did not remove it
  (record "Runs R8 to R12, T13 to T27, C46 to C52, G1, G2 and K11", section 4).
  Detailed routing ends with no violation.
- The derated shift stagger keeps about 13 ps over its 200 ps limit at FF
  (213.4 ps at the least on G5's layout), and group 4's head latch keeps
  92.7 ps of shift hold at SS with a ``shift_clk`` high time of 2.4 ns. A
  chip that holds ``shift_clk`` high for less than about 2.3 ns makes group
  4's chains shift early on slow silicon. The same falling edge closes the
  budget of the scan inputs of groups 1 to 4 into their head latches, which
  keep 16.0 ps of shift setup at SS in sign-off and 0.9 ps in flat timing
  (``scan_in[56]``, run G5).
- The top's clock tree for group 0 ends 16 to 78 ps after the
  partitions' registers at SS (78.4 ps over all ``clk`` registers), and
  hold repair put 5,596 buffers (3.03% of the top's cell area), 2,350 of
  them ahead of the top's response and invalidation buffers, which the
  partitions feed, and of the ingress flit registers. Both stay inside their limits (120 ps and
  7%), and the cause was not analysed further. The figures are from the
  clock check and the cell-share check of layout R15, which is G5's.
- A grant whose chiplet does not free its egress buffer holds up the later
  grants of its half of the outstanding table, though never an
  acknowledgment (section 4.4). The testbench judges the order of waiting
  grants only when all of a batch completed while the queue was full.
- Mutants meet their bar at both levels (partition 28 of 30, top 30 of 30,
  and 20 of 20 control mutants at each, run G5). The two partition
  survivors change the design only where a line entry would outlive its
  present line, which the invariant of section 5.6 rules out. The
  testbench asserts that invariant through the SRAM models, so they are
  argued, not proved, unreachable. The group clock check runs without cell
  delays, so it sees an inverted, stuck or wrongly taken group clock but
  not a short stagger step, which the stagger script measures.
- The top's ECO repairs setup to 12 ps, since sign-off's extraction reads
  the long straight port wires later than the router's, and hold at FF to
  6 ps, since flat timing reads the hold of the partitions' ports lower
  than the top alone. Neither difference was measured on the delivered
  layout, and neither margin is a bound; sign-off's slack (section 13) and
  the flat timing check judge the result.
- The top's whole sign-off times the partitions by their Liberty views,
  not flat, which the project's flat timing check covers; traces the
  partitions to their pins in LVS and takes the register files as black
  boxes, as the kit has no LVS deck; counts the partitions' and register
  files' power at the figures it is given, so power and drop are
  estimates; leaves glitch power out, since activity comes from a run
  without cell delays; runs its DRC deck on about a fifth of the die's
  windows; reads one set of RC rules at the slow and the fast corner; and
  times paths through the register files by their typical-only views.


13 Results
==========

The release run gives, for each level, setup and hold slack in every mode
at SS, TT and FF, the static IR drop of both workloads, the clock skew by
stagger group and the shift stagger. The tables below are generated from
that run's reports by ``doc/make_results.py`` and name it; the README
gives the main figures in short.

.. results begin

.. Generated by doc/make_results.py from run G5; do not edit by hand.

The figures of this section come from run G5, ``make signoff`` on a clean
checkout of commit 270bcb7. Slack is sign-off's, in ps, on the routed layout
with its own extraction, one corner a session.

Slack of Partition (jdir_bank) in ps, run G5:

=======  ========  ========  ========  =======  =======  =======
Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=======  ========  ========  ========  =======  =======  =======
func     +45.8     +78.2     +96.2     +24.9    +14.7    +8.6
shift    +741.0    +773.4    +791.4    +22.9    +12.7    +6.6
capture  +45.8     +78.2     +96.2     +24.9    +14.7    +8.6
=======  ========  ========  ========  =======  =======  =======

Slack of Top (jdir_top) in ps, run G5:

=======  ========  ========  ========  =======  =======  =======
Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=======  ========  ========  ========  =======  =======  =======
func     +0.0      +0.0      +0.0      +24.1    +13.9    +7.6
shift    +16.0     +91.9     +132.4    +26.4    +15.2    +8.6
capture  +0.0      +0.0      +0.0      +24.1    +13.9    +7.6
=======  ========  ========  ========  =======  =======  =======

A setup slack of 0.0 ps at the top is the time that the lockup latches
borrow, which sign-off reports as zero slack.

Static IR drop, run G5 (power at TT, drop in % of VDD):

=====================  ======================  ==========  ============  ============  =========
Level                  Workload                Power (mW)  VDD drop (%)  VSS drop (%)  Limit (%)
=====================  ======================  ==========  ============  ============  =========
Partition (jdir_bank)  full-rate lookup, func  88.26       0.248         0.243         0.5
Partition (jdir_bank)  random-fill shift       17.75       0.038         0.030         0.5
Top (jdir_top)         full-rate lookup, func  433.20      2.145         2.204         1.9
Top (jdir_top)         random-fill shift       90.91       0.433         0.443         1.9
=====================  ======================  ==========  ============  ============  =========

Clock skew in func mode in ps, run G5 (limits 60 ps a group, 120 ps over
all clk registers). The partition is one group, its own tree from its clk pin;
at the top a partition's group counts its registers through the partition's view:

=====================  ======  =======  =======  =======  =======  =======  =======
Level                  Corner  Group 0  Group 1  Group 2  Group 3  Group 4  All clk
=====================  ======  =======  =======  =======  =======  =======  =======
Partition (jdir_bank)  SS      15.2     --       --       --       --       15.2
Partition (jdir_bank)  FF      14.3     --       --       --       --       14.3
Top (jdir_top)         SS      27.6     26.6     26.6     26.6     26.6     78.4
Top (jdir_top)         FF      19.9     20.1     20.1     20.1     20.1     37.7
=====================  ======  =======  =======  =======  =======  =======  =======

Shift stagger between groups at the top in ps, run G5 (limit 200 ps; derated
with 5% OCV, the latest edge of a group late and the earliest of the next early):

======  ======  ===============  ============
Corner  Groups  Without derates  With derates
======  ======  ===============  ============
SS      0 to 1  531.8            437.5
SS      1 to 2  535.4            453.6
SS      2 to 3  527.1            445.7
SS      3 to 4  528.0            447.6
FF      0 to 1  267.8            218.0
FF      1 to 2  260.9            217.6
FF      2 to 3  256.5            213.4
FF      3 to 4  257.7            215.0
======  ======  ===============  ============

.. results end
