=========================================
Jacobsite-DIR interface
=========================================

Jacobsite-DIR is the home coherence directory of a multi-chiplet server's I/O
die. It grants read and write permission for 64-byte lines to 8 compute
chiplets and keeps them coherent by invalidation. It moves no data. This
document gives everything that can be seen at the block's ports and registers.
Section and table numbers are those of this document.

1 Ports
=======

1.1 Top level
-------------

The ports of ``jdir_top`` are listed in the following table. N runs from 0 to 7,
and flit channel N connects chiplet N. Every port is timed from ``clk`` unless
the table says otherwise.

=====================  =====  ======  ======================================================
Port                   Dir    Width   Function
=====================  =====  ======  ======================================================
``clk``                in     1       Functional and capture clock, 1.1 GHz
``shift_clk``          in     1       Scan shift clock, 200 MHz
``tck``                in     1       Test register clock, 50 MHz, asynchronous
``rst_n``              in     1       Coherence-domain reset, asynchronous, active low
``rxN_flit``           in     96      Ingress flit
``rxN_valid``          in     1       Ingress flit valid, one flit a cycle
``rxN_credit``         out    2       Ingress credit return, bit 0 request, bit 1 acknowledgment
``txN_flit``           out    96      Egress flit
``txN_valid``          out    1       Egress flit valid, one flit a cycle
``txN_credit``         in     1       Egress credit return
``pt_in``              in     1088    Pass-through bus from the west
``pt_out``             out    1088    Pass-through bus to the east, one ``clk`` stage later
``tap_tdi``            in     1       Test register serial input (``tck``)
``tap_tdo``            out    1       Test register serial output (``tck`` falling edge)
``tap_capture``        in     1       Capture-DR (``tck``)
``tap_shift``          in     1       Shift-DR (``tck``)
``tap_update``         in     1       Update-DR (``tck``)
``tap_select``         in     1       This segment is selected (``tck``)
``tap_reset``          in     1       Test-logic reset, asynchronous assertion, active high
``scan_in``            in     64      Scan chain inputs (``shift_clk``), chains 0 to 15 of the top and 12 of each bank
``scan_out``           out    64      Scan chain outputs (``shift_clk``)
=====================  =====  ======  ======================================================

1.2 Partition
-------------

The ports of ``jdir_bank`` are listed in the following table. S runs over the
bank's ``SUBBANKS`` sub-banks (2). Vectors are packed with sub-bank 0 in the
least significant position. Every output is driven from a register and every
input goes to a register before any logic, except ``rst_n``, ``scan_en`` and
``test_mode``. The field layouts are those of section 4.

=========================  =====  ===============  =====================================================
Port                       Dir    Width            Function
=========================  =====  ===============  =====================================================
``clk``                    in     1                Group clock: ``clk`` in function and capture, staggered shift clock in shift
``rst_n``                  in     1                Synchronous reset from the top, active low
``scan_en``                in     1                Scan enable
``test_mode``              in     1                Test mode
``bank_id``                in     2                Bank index, tied off at the instance
``req_valid``              in     SUBBANKS         Request to sub-bank S
``req_data``               in     56 x SUBBANKS    Request (section 4.1)
``req_credit``             out    SUBBANKS         One request-queue entry of sub-bank S freed
``rsp_valid``              out    SUBBANKS         Response from sub-bank S
``rsp_data``               out    71 x SUBBANKS    Response (section 4.2)
``rsp_credit``             in     SUBBANKS         One response-buffer entry at the top freed
``inv_valid``              out    SUBBANKS         Invalidation request from sub-bank S
``inv_data``               out    87 x SUBBANKS    Invalidation request (section 4.3)
``inv_credit``             in     SUBBANKS         One invalidation-buffer entry at the top freed
``cmp_release``            in     16 x SUBBANKS    In-flight entries of sub-bank S to release, a bit an entry
``cfg_inject_valid``       in     1                Error-injection command valid for one cycle
``cfg_inject``             in     5                Error-injection command (section 5.3)
``cfg_sweep_done``         out    1                Every sub-bank of the bank has finished its reset sweep
``cfg_ecc_corrected``      out    SUBBANKS         A lookup or engine operation read a single-bit error, a pulse
``cfg_ecc_uncorrectable``  out    SUBBANKS         A lookup or engine operation read a double-bit error, a pulse
``scan_in``                in     12               Scan chain inputs
``scan_out``               out    12               Scan chain outputs
=========================  =====  ===============  =====================================================

The global sub-bank index of sub-bank S in bank B is ``B * SUBBANKS + S``.

2 Flit channels
===============

2.1 Transfers and credits
-------------------------

A flit is transferred in every cycle in which its valid is high at the rising
edge of ``clk``. A sender may send only while it holds a credit of the flit's
class, and each transfer uses one credit. Each pulse of a credit signal (high
for one cycle) returns one credit.

Each ingress channel has two classes with separate buffers and credits. The
request class carries ``READ``, ``WRITE``, ``EVICT``, ``IOREAD``, ``CFG_WRITE``
and ``CFG_READ``, and the acknowledgment class carries ``ACK``. The class is
bit 3 of the opcode. The block returns an acknowledgment credit whenever an
acknowledgment has been taken by the outstanding table, and never makes an
acknowledgment wait for a request. The initial credits are given in the
following table.

========================  ===============  ==================================
Channel and class         Initial credits  Credit signal
========================  ===============  ==================================
Ingress, request          8                ``rxN_credit[0]``, out
Ingress, acknowledgment   4                ``rxN_credit[1]``, out
Egress                    set by partner   ``txN_credit``, in, at most 15
========================  ===============  ==================================

Egress has one class. A chiplet always accepts an egress flit and returns its
credit when its buffer entry is free. A chiplet that does not free its buffer
can hold up responses to every chiplet. A flit that arrives without a credit is
a protocol violation by the partner, and its effect is undefined.

2.2 Reset and initial credits
-----------------------------

From the fourth rising edge of ``clk`` after ``rst_n`` falls, and for the reset
sweep after its release (section 6), the block returns no credit, sends no flit
and accepts no flit. A partner holds no credit after the reset. When the sweep
ends, each ingress port returns its initial credits, one pulse a cycle in each
class. The egress credit counters are zero
after the reset. A partner sends its initial egress credits only after it has
received its first request credit from the block. The partners leave reset
before the sweep can end, so every initial credit is counted.

2.3 Ingress flit format
-----------------------

The fields of an ingress flit are given in the following table. Bits not listed
are zero.

=========  ===========  ==============================================
Bits       Field        Use
=========  ===========  ==============================================
95:92      opcode       Table 2
91:84      tag          Requester's transaction id, or the outstanding index in ``ACK``
83:42      address      Line address, physical address bits 47:6
83:76      register     Configuration register (``CFG_WRITE``, ``CFG_READ``)
31:0       data         Configuration write data (``CFG_WRITE``)
=========  ===========  ==============================================

The ingress opcodes are listed in the following table (Table 2).

======  =============  =====  ==========================================================
Code    Name           Class  Meaning
======  =============  =====  ==========================================================
0x1     ``READ``       req    Read permission for a line
0x2     ``WRITE``      req    Write permission for a line
0x3     ``EVICT``      req    The chiplet has dropped its copy of a line
0x4     ``IOREAD``     req    Look up a line without changing the directory
0x5     ``CFG_WRITE``  req    Write a configuration register
0x6     ``CFG_READ``   req    Read a configuration register
0x8     ``ACK``        ack    Acknowledgment of the invalidation with this tag
======  =============  =====  ==========================================================

A flit with any other opcode is dropped, its credit is returned, and the
protocol error counter counts it.

2.4 Egress flit format
----------------------

The fields of an egress flit are given in the following table. Fields that the
flit's opcode does not use are zero.

=========  ===========  ==============================================
Bits       Field        Use
=========  ===========  ==============================================
95:92      opcode       Table 4
91:84      tag          Transaction id of the request, or the outstanding index of an ``INVALIDATE``
83:42      address      Line address of the request or of the invalidated line; region base for a region invalidation
83:76      register     Configuration register (configuration replies)
41:40      state        Line state seen by ``IOREAD``: 0 invalid, 1 shared, 2 exclusive
40         scope        ``INVALIDATE``: 0 one line, 1 the lines of a region in ``present``
39:32      sharers      ``IO_DATA``: chiplets that may hold the line
31:0       data         Configuration read data
15:0       present      Lines of the region that a region ``INVALIDATE`` covers
=========  ===========  ==============================================

The egress opcodes are listed in the following table (Table 4).

======  ======================  =====================================================
Code    Name                    Sent for
======  ======================  =====================================================
0x1     ``GRANT_SHARED``        ``READ``: the chiplet may read the line
0x2     ``GRANT_EXCLUSIVE``     ``WRITE``: the chiplet may write the line, no other chiplet holds it
0x3     ``EVICT_DONE``          ``EVICT``
0x4     ``IO_DATA``             ``IOREAD``, with state and sharers
0x5     ``CFG_WRITE_ACK``       ``CFG_WRITE``
0x6     ``CFG_READ_DATA``       ``CFG_READ``
0x7     ``ERROR``               a request that misses in a set holding an uncorrectable entry
0x9     ``INVALIDATE``          drop the line, or the lines of a region, and answer with ``ACK``
======  ======================  =====================================================

Every request gets exactly one response flit on the requester's egress channel,
with the request's tag. A chiplet answers every ``INVALIDATE`` with exactly one
``ACK`` carrying its tag, whether or not it still holds the lines, and drops
the lines before it sends the ``ACK``.

3 Coherence
===========

3.1 Directory entries
---------------------

The directory tracks 1 KB regions of 16 lines. The address splits as follows:
region tag bits 47:18, region set bits 17:10, line within the region bits 9:6,
line tag bits 47:14 and line set bits 13:6. A region entry holds a state,
an 8-bit sharer vector and a 16-bit present bitmap.

=============  =========================================================
Region state   Meaning
=============  =========================================================
invalid        No chiplet holds any line of the region
shared         Any chiplet in ``sharers`` may hold a read copy of any line in ``present``
exclusive      The one chiplet in ``sharers`` may hold and write any line in ``present``
split          Each line is tracked by its own line entry, ``present`` marks lines that may have one
=============  =========================================================

A line entry of a split region holds a line state (shared or exclusive, with
the same meaning) and a sharer vector. A line of a split region without a line
entry is held by no chiplet.

3.2 Request outcomes
--------------------

The outcome of each request is given below, for requester c and line l of
region R. "Invalidate X" sends an ``INVALIDATE`` to each chiplet of X and
sends the grant only once every one has acknowledged.

``READ``
  Region miss: R is allocated shared with sharers {c} and present {l}.
  Shared: c and l are added. Exclusive owned by c: l is added. Exclusive owned
  by another chiplet o: invalidate o for region R (scope region), then R is
  shared with {c} and {l}. Split: a line miss allocates a shared line entry
  {c}; a shared line entry adds c; an exclusive line entry owned by c is
  unchanged; one owned by o invalidates o for l and becomes shared {c}. The
  response is ``GRANT_SHARED``.

``WRITE``
  Region miss: R is allocated exclusive with {c} and {l}. Exclusive owned by
  c: l is added. Exclusive owned by o: invalidate o for region R, then R is
  exclusive {c} with {l}. Shared with sharers {c} alone: R becomes exclusive
  {c} and l is added. Shared with other sharers: R is split. Line l gets an
  exclusive line entry {c}, and if l was present every other sharer is
  invalidated for l. Every other present line gets a shared line entry with the
  region's sharers. Split: a line miss allocates an exclusive line entry {c};
  a hit invalidates every holder other than c for l and the entry becomes
  exclusive {c}. The response is ``GRANT_EXCLUSIVE``.

``EVICT``
  Exclusive owned by c: l is removed from ``present``, and R becomes invalid
  when ``present`` is empty. Split: c is removed from the line entry, an empty
  line entry is deleted and its present bit cleared, and R becomes invalid when
  no line is present. Shared: nothing changes, because one sharer vector covers
  all lines. The response is ``EVICT_DONE``.

``IOREAD``
  Nothing changes. The response is ``IO_DATA`` with the line's state and the
  chiplets that may hold it. A line that is not present in its region reads
  as invalid with no sharers.

A split region whose line entries are all shared is merged back into a shared
region entry once a ``READ`` that takes a line from its exclusive owner, or an
``EVICT`` by that owner, has completed, with the union of the sharers of its
line entries and the lines that have entries. The merge deletes the line
entries, and a region with no line entry left becomes invalid.

3.3 Victims
-----------

A region miss in a full set evicts the pseudo-LRU way among those that are not
locked. A way is locked while its region has an in-flight entry that is
being or has been looked up, or that is a victim, and while it holds an
uncorrectable error. A request that waits for a region chosen as a victim is
put behind the victim. If every way is locked, the miss waits and is
replayed. The victim's sharers are invalidated for the victim region (scope
region, with its present lines; a split victim also deletes its line entries
and invalidates their holders). The new region is granted at once. A line miss
in a full line set evicts a line entry in the same way and invalidates its
holders for that line.

3.4 Ordering
------------

Requests from one chiplet to one sub-bank are looked up in arrival order.
Requests to one region are completed one at a time, in the order of their
lookup. A later request to a region waits until the earlier one's response has
left its egress port, or for a victim until its last acknowledgment. A grant
therefore always reaches its chiplet before any later invalidation of the same
line. Responses to different regions, and to different chiplets, may leave in
any order. Acknowledgments are never ordered against requests. A chiplet sends
``EVICT`` only for a line that it holds and has no request in flight for.

3.5 Collisions
--------------

The outcome wherever requests meet on one address or resource is given in the
following table.

=========================================================  =================================================================
Case                                                       Outcome
=========================================================  =================================================================
Two requests to one region back to back                    The second waits in the in-flight table and is replayed after the first completes
A request to a region that is being split or merged        Waits until the split or merge has written its last row
A request to a victim region                               Waits until the victim's last acknowledgment, then misses
A miss whose set has every way locked                      Waits and is replayed
In-flight table full                                       The request waits in its ingress queue; acknowledgments still flow
One entry of 16 is kept for victims                        A request or merge never takes it, so a miss can always evict
Outstanding table                                          Never full: at most one entry per in-flight entry, 128 of 256
A grant waiting for egress credits                         Its region stays in flight, so a later invalidation cannot overtake it
An ``ACK`` racing a new request from the same chiplet      Independent classes, order free
``EVICT`` crossing an ``INVALIDATE`` of the same line      Both complete. The ``ACK`` is sent, the ``EVICT`` is answered, and the directory ends with the chiplet removed
Configuration packet in mid-traffic                        Takes effect when accepted. Order with lookups is free
=========================================================  =================================================================

3.6 Latency and rate
--------------------

A request sampled at the rising edge t of ``clk`` whose lookup finds no
collision and needs no invalidation is answered by a flit that the chiplet
samples at edge t + 9, provided that the egress port holds a credit and no
other flit competes for it. A ``WRITE`` that needs invalidations sends its
first ``INVALIDATE`` at the same time. This is one cycle within the
latency limit of 10 cycles that the block is held to. Each sub-bank looks up one request a
cycle while nothing is written. Every row write (an update, a split or merge
row, the reset sweep) takes the stores of its sub-bank for one cycle, in which
the sub-bank looks up nothing, so it takes 1/(1+u) lookups a cycle when u rows
are written a lookup.

4 Partition channels
====================

4.1 Request
-----------

``req_data``: op [55:53] (1 read, 2 write, 3 evict, 4 I/O read), chiplet
[52:50], transaction id [49:42], line address [41:0]. The top sends a request
only while it holds a credit for the sub-bank. It holds 8 credits for each
sub-bank after reset, and each ``req_credit`` pulse returns one.

4.2 Response
------------

``rsp_data``: egress opcode [70:67], chiplet [66:64], transaction id [63:56],
line address [55:14], state [13:12], sharers [11:4], in-flight index [3:0]. A
sub-bank sends a response only while it holds a response credit (4 after
reset). The top sends the flit to the chiplet's egress port and, in the cycle
after the flit leaves the egress register, sets bit index of ``cmp_release``.

4.3 Invalidation request
------------------------

``inv_data``: grant [86], egress opcode of the grant [85:82], chiplet [81:79],
transaction id [78:71], line address [70:29], targets [28:21], scope [20],
present [19:4], in-flight index [3:0]. A sub-bank sends one only while it holds
an invalidation credit (4 after reset). The top allocates an outstanding entry,
sends an ``INVALIDATE`` to each target, and counts the acknowledgments. When
the last arrives it sends the grant, if bit 86 is set, and releases the
in-flight entry as for a response. Without a grant (a victim), it releases the
entry when the last acknowledgment arrives.

5 Registers
===========

5.1 Configuration packets
-------------------------

``CFG_WRITE`` and ``CFG_READ`` address the registers of the following table.
Each is answered on the requester's egress channel. The latency of a
configuration packet and the rate at which the block takes them are free. A
write to a read-only or unused register is ignored, and a read of an unused
register returns zero.

=======  =====================  ======  ========================================================
Reg      Name                   Access  Contents
=======  =====================  ======  ========================================================
0x00     ``ID``                 RO      0x4A444952
0x01     ``STATUS``             RO      bit 0 reset sweep done, bits 15:8 number of sub-banks
0x02     ``ECC_CORRECTED``      RW1     lookups and engine operations that corrected a single-bit error, saturating at 0xFFFF; any write clears
0x03     ``ECC_UNCORRECTABLE``  RW1     lookups and engine operations that read a double-bit error, saturating at 0xFFFF; any write clears
0x04     ``PROTOCOL_ERRORS``    RW1     flits dropped for a bad opcode, saturating at 0xFFFF; any write clears
0x05     ``INJECT``             RW      bits 2:0 global sub-bank, bit 3 store (0 region, 1 line), bit 4 double error; a write arms one injection; reads back bits 4:0 as last written, and zero above
0x06     ``SCRATCH``            RW      32 bits, no function
=======  =====================  ======  ========================================================

5.2 ECC
-------

Every region and line entry is stored with 7 check bits (SEC-DED, 64,57). A
single-bit error is corrected on read and counted, and the corrected entry is
written back with the next write of its row. A double-bit error is counted,
and its way is locked: it matches no request, is not chosen as a victim, and
is written back unchanged when the other way of its row is written. A request
that misses in a region set, or in the line set of a split region, that holds
a way with a double error is answered with ``ERROR`` and changes nothing,
because the lost entry may have been its own. A hit on another way of the set
is served as usual. Each counter counts one for every lookup, and every
operation of the split/merge engine, that reads at least one way with its kind
of error, so an entry that is read again before its row is rewritten is
counted again.

5.3 Error injection
-------------------

A write of ``INJECT`` arms one injection in the named sub-bank. The next row
write of the named store in that sub-bank flips stored bit 0 of the entry it
updates (bits 0 and 1 for a double error). The flip is made after the check
bits are computed, so the next read of that entry sees the error.

5.4 Test register
-----------------

The block's segment of the chip test register has 8 bits. It captures on the
rising edge of ``tck`` while ``tap_select`` and ``tap_capture`` are high, shifts
toward ``tap_tdo`` (bit 0 first) while ``tap_select`` and ``tap_shift`` are
high, and updates on the falling edge of ``tck`` while ``tap_select`` and
``tap_update`` are high. ``tap_tdo`` changes on the falling edge.

=====  ===================  ===========================================
Bit    Update stage         Captured value
=====  ===================  ===========================================
0      ``scan_en``          ``scan_en``
1      ``test_mode``        ``test_mode``
2      ``shift_select``     ``shift_select``
3                           reset sweep done
4                           an ECC error has been corrected
5                           an uncorrectable ECC error has been seen
6                           a protocol error has been seen
7                           0
=====  ===================  ===========================================

Each of bits 4 to 6 is set by its event and cleared only by ``rst_n``. A write
of a counter does not clear it.

The update stage resets to 0 (functional mode) while ``tap_reset`` is high,
whether or not ``tck`` runs. The modes are given in the following table. A mode
is changed only while ``clk`` and ``shift_clk`` are both stopped low.

=========  ===========  =============  ================
Mode       ``scan_en``  ``test_mode``  ``shift_select``
=========  ===========  =============  ================
func       0            0              0
shift      1            1              1
capture    0            1              0
=========  ===========  =============  ================

6 Resets
========

``rst_n`` resets the coherence domain. It must stay low for at least 16
``clk`` cycles, with the clock running. It is synchronized to ``clk`` in two
stages and reaches every register of the top and the banks within 4 cycles.
When it is released, every sub-bank writes all 256 sets of its stores invalid
(256 cycles), and the block then returns its initial credits. The partners
reset their channel state with ``rst_n``. ``rst_n`` does not touch the test
register, so the mode is kept.

``tap_reset`` resets the test register's update stage to functional mode. It
acts at once, with or without ``tck``, and is released in step with ``tck``.
It must be high for at least 10 ns, and for at least one ``tck`` period when
``tck`` runs. In functional mode it changes nothing in the ``clk`` domain. In a
test mode it returns the block to functional mode, and the ``clk`` domain must
then be reset with ``rst_n``. While ``test_mode`` is 1 the ``rst_n``
synchronizer is held inactive.
