.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

============================
Jacobsite-DIR design review
============================

The following table keeps the faults found in the plan of Jacobsite-DIR
before its design, each with the case that fails, its severity, the fix now
in the Jacobsite-DIR specification (or the reason for none) and the test or
run that covers it. A serious fault gives a wrong coherence outcome, a hang
or a missed target. A minor fault costs margin or is settled by a check.
Testbench runs are named by their ``+test`` argument. A check that does not
exist yet is marked planned. Faults DR-22 to DR-30 were found when the
floorplan was reshaped to a die of 1.60:1 (Jacobsite-DIR specification,
section 9), by a review of the requirements and the revised floorplan that
worked its areas, track and pin counts, bump plan, long routes and IR
through again.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every row write takes a lookup cycle of the single-port stores. A new
       sharer, a miss, a write or a split row each write, so ordinary
       traffic has u of 0.3 to 1, and a split of a region with all 16 lines
       present alone takes 33 port cycles. A mixed run with u near 0.1
       hid this.
     - serious
     - The rate is 1/(1+u) a sub-bank, with every non-lookup port cycle
       counted in u (Jacobsite-DIR specification, section 3.2). One lookup
       a cycle is held, at 95%, only on the full-rate lookup workload, which
       writes no row.
     - ``+test=workload`` (fails on a row write), ``+test=mixed`` (prints
       rows written and rows per lookup)
   * - DR-2
     - Region R has sharers 1 to 7 and chiplet 0 writes it. Fifteen more
       requests to R fill the in-flight table, the request at the head of
       chiplet 3's queue cannot be allocated, chiplet 3 runs out of credits
       and can never send its acknowledgment. The block hangs.
     - serious
     - Two ingress classes with their own buffers and credits.
       Acknowledgments go straight to the outstanding table, which always
       takes them.
     - ``+test=collisions`` (full table behind a contended write with
       delayed acknowledgments), protocol model
   * - DR-3
     - A write to line 3 splits region R (sharers 2 and 3, lines 0 to 2
       present) and frees its entry. A write to line 0 behind it reads the
       line store before line 0 is installed and is granted exclusive while
       chiplets 2 and 3 hold the line.
     - serious
     - A split holds its region's entry until the last line entry is
       installed. A merge keeps the entry of the request that started it
       until its last row. Both issue through stage 5 with the bypass.
     - ``+test=collisions`` (writes during a split, requests during a
       merge), pipeline model (planned)
   * - DR-4
     - A miss to X in a full set evicts V (sharers 2 and 5). A write to V a
       few cycles later finds only X in flight, allocates V afresh and is
       granted exclusive while chiplets 2 and 5 hold V's lines.
     - serious
     - The victim enters the in-flight table, evicting, in the cycle it is
       chosen and stays until its last acknowledgment. Requests to it in
       stages 6 and 7 are replayed, and one in stage 5 is held. Line victims
       follow the same rule.
     - ``+test=collisions`` (writes to every way of a full set right after a
       miss), pipeline model (planned)
   * - DR-5
     - With one queue an ingress port, two queue heads often want one
       sub-bank and the loser blocks a request behind it for an idle
       sub-bank. An 8 x 8 crossbar of single queues saturates near 62% under
       uniform traffic.
     - serious
     - Each ingress port keeps a queue for each sub-bank, in arrival order.
     - ``+test=mixed`` (independently hashed addresses)
   * - DR-6
     - A grant to chiplet 2 for line 5 waits for egress credits after its
       entry is freed. The next writer's invalidation of line 5 overtakes
       it, chiplet 2 acknowledges and then installs a stale line.
     - serious
     - An entry is held until its grant has left the egress port. Egress
       has one class, which a chiplet always accepts.
     - ``+test=collisions`` (grantee's egress credits withheld while
       another chiplet writes the line)
   * - DR-7
     - In shift the scan flops keep their D arcs, so a functional path from
       the spine (group 0) into ``u_bank3`` (group 4) needs about 1 ns of
       hold delay at FF, which would break the functional period.
     - serious
     - Functional paths between groups, through the partitions' functional
       pins, are false in shift with that reason. A structural check
       confirms that every register they reach is a scan flop. Paths within
       a group stay timed.
     - Sign-off timing in shift, structural check (planned)
   * - DR-8
     - With ``scan_en`` held at 1 in the flow's constraints, timing passes no
       clock through an ICG with its test enable at 1, so the flow repairs
       no shift hold behind clock gates and sign-off then fails it.
     - serious
     - The flow times one merged mode with the test controls free and the
       same cross-group exceptions. Sign-off times each mode by case
       analysis.
     - Sign-off hold in shift at FF after routing
   * - DR-9
     - Chain tails of groups 1 to 4 launch ``scan_out`` 0.26 to 1.04 ns after
       group 0 at FF, outside the port-register window of sign-off.
     - serious
     - The tail registers are listed as offset from group 0 for pin timing,
       with the stagger as the reason.
     - Sign-off clock checks in shift
   * - DR-10
     - At a mission boot with ``tck`` stopped a synchronous ``tap_reset``
       never acts, so the mode bits keep their power-up values, and with
       ``test_mode`` at 1 ``rst_n`` cannot reset the block.
     - serious
     - ``tap_reset`` is asserted asynchronously on unscanned flops with
       asynchronous reset, and released in step with ``tck``.
     - ``+test=tap``, ``+test=resets`` (both with ``tck`` stopped),
       four-state reset simulation (planned)
   * - DR-11
     - The shipped fakeram models OR a write into the old word. The sweep
       leaves entries unknown, a sharer bit can never be cleared and ORed
       check bits raise false errors.
     - serious
     - The project's own models of all three macros, named at both levels.
       The other way of a written row is written back as read, corrected
       after a single error and unchanged after a double error.
     - ``+test=ecc`` (double error in one way, then writes of the other ways
       of its set), ``+test=random``
   * - DR-12
     - ``rst_n`` asserts while a partner holds 2 credits of a 4-entry queue.
       Either the port takes flits in reset, or the partner holds 6 credits
       for 4 entries afterwards. Acknowledgments sent before the reset land
       on reused outstanding entries.
     - serious
     - ``rst_n`` resets the coherence domain and the partners' channel state.
       No port takes a flit in reset or in the sweep, initial credits follow
       the sweep and egress counters start at zero.
     - ``+test=resets`` (mid-traffic with junk on the channels, a request in
       the first cycle after the first credit, minimum lengths alone and
       together)
   * - DR-13
     - With ``clk`` stopped low and ``shift_clk`` stopped high, setting
       ``shift_select`` gives every group a rising edge.
     - minor
     - A mode changes only with both clocks stopped low (Jacobsite-DIR
       specification, section 6.3).
     - ``+test=shift`` and ``+test=tap`` follow the procedure. An assertion
       that fails a mode change with a clock running is planned.
   * - DR-14
     - Sizing the partition at 63% of synthesized area ignores scan, clock
       tree, hold and repair cells, which add 10 to 25% and would end at 65
       to 73%.
     - serious
     - Utilization is measured on the final layout. The partition is about
       31,000 um2 (257 x 122 um) and the die about 526 x 324 um, as first
       estimates.
     - Utilization script on the final layout (planned)
   * - DR-15
     - Buffers are about twice as slow at SS as at FF, so four stagger steps
       at SS leave little hold margin at group 4's first flop behind the
       half-period lockup latch.
     - minor
     - The step is derived from its own cells in a chain at both corners: 21
       ``BUFx2``, 258.7 ps at FF and 2,103 ps for four steps at SS, leaving
       267 ps with OCV (a calculation, Jacobsite-DIR specification, section
       6.4). The chain is placed fixed and abutted.
     - Stagger script at SS and FF (planned), sign-off shift hold
   * - DR-16
     - A block goal of 7,200 lookups per 1,000 cycles fails by construction
       at one sub-bank a partition, which the requirements accept.
     - minor
     - The goal is held per sub-bank.
     - Locked goal ``lookups_per_kcycle_per_subbank`` from
       ``+test=workload``
   * - DR-17
     - A write to region V has passed its decision stage and waits for
       acknowledgments. A miss in V's set picks V as victim, invalidates its
       old sharers and drops the entry, and the write's grant then hands out
       a line that no entry records. A way with a double error chosen as
       victim would invalidate from a corrupt sharer vector.
     - serious
     - A victim is never a way whose region has an uncompleted entry,
       including one waiting for acknowledgments or egress, nor a way with
       a double error, nor one an older operation is writing. With every way
       locked the miss is retried. Line victims follow the same rule.
     - ``+test=collisions`` (eviction while a write waits for its
       acknowledgment), ``+test=ecc``, pipeline model (planned)
   * - DR-18
     - Sixteen misses to full sets are allocated entries, and each then
       needs a second entry for its victim. None is free, none can finish,
       and the sub-bank hangs.
     - serious
     - One entry is kept for evictions, region and line alike. A request or
       merge is allocated only while two entries are free, and a miss whose
       victim finds none free is retried.
     - ``+test=collisions`` (a miss behind a table full of writes with held
       acknowledgments)
   * - DR-19
     - A partner leaves reset a few cycles before the block's synchronized
       reset does and sends its initial egress credits at once. The counter,
       still held in reset, drops them, and the egress port has fewer
       credits than the partner's buffer for good, or none.
     - serious
     - A partner sends its initial egress credits only after it receives
       the block's first request credit, which follows the sweep. Partners
       leave reset before the sweep can end.
     - ``+test=resets`` (first request right after the first credit),
       ``+test=credits`` (every initial egress credit used, up to 15)
   * - DR-20
     - The split/merge engine rewrites a region row from a copy read when
       its job started. A request has meanwhile added a sharer to the other
       way of that row, and the engine's write restores the old entry, so a
       later write to that region is granted without invalidating the new
       sharer.
     - serious
     - Every row write of the engine is a fresh read-modify-write through
       stage 5 with the same bypass as a request, so the other way is
       current when it is written.
     - ``+test=collisions`` (merge while the neighbouring ways of its set
       are written), pipeline model (the fresh-write rule switched off gives a stale-row counterexample)
   * - DR-21
     - The top's first synthesis gave about 15,800 flops, most of them
       ingress, response and invalidation buffers that the credit loops
       need. Twelve chains of at most 1,100 flops hold 13,200, so stitching
       group 0 stops.
     - serious
     - The top has 16 chains of about 990 flops, and the block 64 scan
       ports. The partitions keep 12 chains each. No buffer was cut.
     - Own placed-design check (chains per group, balance, length)
   * - DR-22
     - The pass-through output leaves 909 - 455 - 27 = 427 ps for the clock
       insertion, 86 ps of clock to QN and the 269 um route from the center
       flops to the east pin into 10 fF. With RVT repeaters the route alone
       takes 156 ps on M6 and 210 ps on M4, and the clock at least 127 ps
       through the 168 um trunk and the clock multiplexer, so the M4 bits
       miss by about 17 ps before the 5% OCV derate.
     - serious
     - None to the plan. The layout repeats the bus with LVT cells and
       keeps the flops beside the clock control at the center, and section
       9.3 cites the sign-off run for the longer route, not a claim.
     - Top's whole sign-off, pass-through output slack (``make signoff``,
       runs/README.rst)
   * - DR-23
     - The spine's track count leaves out the nets that cross the cut beside
       the center besides the pass-through bus and the partition ports: at
       least the 384 egress flit bits of chiplets 0 to 3, whose pins lie west
       of the egress logic. With them 2,496 nets need 131.8 um of spine at
       52% of the M4 and M6 tracks, a die of 356.4 um and 1.51:1.
     - serious
     - None within the outline. The area ceiling leaves 3.2 um more spine
       at most, and a taller spine breaks the 1.52:1 floor, so the spine
       stays at 111.78 um and its horizontal layers run fuller than
       planned. Global routing of the top ends with overflow against the
       router's reserve at the egress logic, which detailed routing clears
       (specification, section 12).
     - Global route of every top layout, trials T23 to T26
   * - DR-24
     - 936 VDD and 912 VSS feed points are 24 a pad, three straps of each
       net under every pad, while the two nets' M9 straps interleave at
       3.125 um and every pad of a column stands at the same x.
     - minor
     - The counts are right for straps whose center line lies under a
       pad. The offsets are now given in section 9.5: the outer strap of
       each pad has 1.19 um of its 2 um under the pad.
     - Power grid stage (bump count), top's IR check
   * - DR-25
     - Three 16.72 um columns and three 27.4 um strips take 132.36 um,
       more than the half core of 131.98 um.
     - minor
     - The strips are 27.3 um, a third of what the columns leave of the
       half core, as the macro placement computes them.
     - Sign-off placement and macros checks, own floorplan check
   * - DR-26
     - The clock trunk of 112.3 um reaches only the spine's south edge. The
       clock control at the spine's center is 168.2 um from the pins.
     - minor
     - Section 9.3 gives 168.2 um. The tree is built and measured on the
       layout.
     - Sign-off clocks check (latency, port skew), own clock check
   * - DR-27
     - The south edge is given 120 scan ports, the count of an earlier
       plan. The 64 chains of section 8.2 need 128.
     - minor
     - Section 9.3 gives 128.
     - Own floorplan check (pin sides, chains)
   * - DR-28
     - The SRAMs' M5 straps at 2.7 um are called denser than the core's at
       1.35 um.
     - minor
     - Section 9.1 gives both pitches without the comparison.
     - Sign-off grid check
   * - DR-29
     - The outline table gives the die of 1.41:1 32 VDD and 31 VSS bumps,
       while the rule of section 9.5 gives it 10 x 7, so the rise to 77
       bumps seems to come from the reshape.
     - minor
     - The table gives layout R7's 35 VDD and 35 VSS under the same rule,
       and section 9.5 gives the pads' least distance from the die edge.
     - Power grid stage (bump count)
   * - DR-30
     - M9 has no maximum width in the technology LEF, so "their widest"
       holds for M8 only, and the top grid's 1.674% is cited to two runs.
     - minor
     - The strap width is given without the claim, and the drop is cited
       to the run that made it.
     - Top's IR check
