Solent-PB design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. Rows DR-1 to DR-17 come from that review. Rows
R2-1 to R2-3 come from a second review of the plan as written into the
specification, rows CR-1 to CR-5 from a review of the change of the clock
plan that moved the root gates from the clock entry to the spine's taps, by a
reviewer given only the requirements and the plan, and rows R3-1 to R3-8 from
a review of the closure and kit-update sections, and rows R4-1 to R4-3 from
a review of the clock tree's state after release 1.0, given the plan with the
released scripts and run records. Rows R4-4 to R4-8 come from a review of the
plan's section on allocator reservations for release 1.2, and rows R5-1 to
R5-11 from a second review of that section, by a reviewer given only the
requirements, the specification and Solent-PB interface, who worked concrete
cases through them. Rows R6-1 to R6-6 come from a review of the scheduler's
front descriptors, the admission term ``free`` and the register port across a
core reset. Up to R5-11, every fix is part of the plan or of Solent-PB
interface, or the row says that it is open. The R6 fixes are proposals but
R6-2's, which is part of Solent-PB interface, and each row says what the RTL
does today and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With level requests, the request seen at the centre is about five
       cycles old. A VOQ holding a 2-cell packet receives six grants, and a
       stale end-of-packet bit releases the lock, so another link's start
       cell lands inside an open packet. Waiting for a fresh request instead
       limits a port to 200 cells per 1,000 cycles.
     - high
     - Requests are per-cell tokens. Each VOQ has a count and an 8-entry
       end-of-packet FIFO, only announced cells are granted, and
       ``fab{i}_ready`` governs re-announcement after reset.
     - fabric protocol model, ``+test=voq_tokens``, ``+test=workload``
   * - DR-2
     - A cell dropped for a wrong port field leaves a 3-cell packet with 2
       cells. The dequeue then follows a stale link word and frees a live
       slot, or an extra cell finds no bank it may write.
     - high
     - The top frames cells from its grant record and flags missing or
       disagreeing cells with ``enq_error``. The partition writes at most the
       admitted length and discards a damaged packet by a descriptor bit.
     - ``+test=framing``
   * - DR-3
     - A 288-cell packet with an uncorrectable link word at cell 10 loses 278
       slots until reset. Two such errors block every packet over about 350
       cells, and the depth stays high, so the root gate never closes.
     - high
     - The packet ends with abort, the freeing of the read through the bad
       pointer is cancelled, orphaned cells are counted, depth counts
       admitted packets, and the cell bitmaps are reloaded whenever the port
       holds no packet.
     - ``+test=link_errors``
   * - DR-4
     - With a short tail, an idle port granted a 2-cell packet closes its
       gate about six cycles before the cells reach the partition. At the
       end of a burst ``mac_valid`` can stay high with the clock stopped.
     - medium
     - A hold-open counter is reloaded by grants in the record, register
       accesses and a registered ``tel_busy`` that covers the pipeline to the
       cycle after ``mac_valid`` falls, with a hardware minimum. Register
       accesses wait two cycles after the gate opens.
     - ``+test=gating``, idle-power script
   * - DR-5
     - Port 2 has sent 100 cells of a 288-cell frame when ``core_rst_n``
       falls, and ``mac2_valid`` simply stops, so the MAC sees a truncated
       frame.
     - medium
     - The port sends one cell with end of packet and abort before holding
       ``valid`` low.
     - ``+test=core_reset``
   * - DR-6
     - With class 3 paused by PFC and class 0 flowing, class 3 fills all
       1,024 cells in about 2,050 cycles. Class 0 is then dropped although
       its egress is idle.
     - medium
     - Admission applies a per-class dynamic threshold and cap and
       drop-precedence reserves.
     - ``+test=admission``
   * - DR-7
     - At 64-byte frames a 200GbE MAC drains 0.595 cells a cycle, while the
       block sends one. With PFC pause alone, about 1,035 cells can follow a
       pause.
     - medium
     - ``mac{p}_ready`` with a skid of at most ``MAC_SKID`` (12) cells and a
       stall at the read stage.
     - ``+test=mac_throttle``, ``+test=workload``
   * - DR-8
     - A top crossbar register and a partition input register on different
       root gates, at 595 ps each, differ by about 57 ps from the 5% derates
       alone. With the raw allowances the skew is about 112 ps, and at FF
       thousands of boundary bits need hold repair.
     - high
     - The top's boundary registers for a partition are clocked from a tap
       of that partition's gated route. The rest of the top hangs on one
       ungated trunk with local gates. Skew and insertion delay are defined
       with derates.
     - skew and insertion-delay script, flat timing at FF
   * - DR-9
     - A bit from link 0 to the register above partition 5 travels about
       1,010 um. On M4 that path takes about 952 ps at SS, which leaves less
       than the 5% margin even before the kit update adds 10% capacitance,
       and M6 alone lacks the tracks for the crossing wires.
     - medium
     - The broadcast is registered again near the centre, and the strip's
       grid keeps M6 free.
     - placed and routed timing of the top at SS, global-route overflow of
       the top strip
   * - DR-10
     - The data macros' address pins are at y 78 to 84 um. Link RAMs to the
       south put the link loop across the 84 um macro row, and hold buffers
       on the shared address nets take its remaining margin.
     - medium
     - Link and descriptor RAMs and the dequeue address logic go north of the
       row. The address select is the last cell before each pin, with hold
       delay on its write-index input only.
     - the link loop's slack in placed and routed timing at SS, in the run
       records
   * - DR-11
     - Classic deficit round robin needs a packet's length before its
       descriptor has been read.
     - low
     - Each class holds its head descriptor in a front register, so a pick's
       full length is charged in the next cycle, before the class's next
       decision. The deficit may go negative, as specified.
     - ``+test=scheduling``, and ``+test=random +seed=7`` and
       ``+test=workload`` against the reference model
   * - DR-12
     - A 32-bit LFSR stepped once a cycle makes decisions two cycles apart
       correlated.
     - low
     - The LFSR advances 32 steps for each decision.
     - ``+test=marking``
   * - DR-13
     - A 24-bit sojourn in nanoseconds aliases after 16.8 ms, which PFC can
       exceed.
     - low
     - The stamp is kept in 16 ns units, which aliases only after 268 ms,
       and the specification states that limit.
     - ``+test=marking``
   * - DR-14
     - The cells carry the FCS, which setting CE makes wrong.
     - low
     - MAC-side bit 22 tells the MAC to replace the FCS.
     - ``+test=marking``
   * - DR-15
     - A top scan chain passing from ``reg_clk`` to ``core_clk`` flops fails
       hold in shift.
     - low
     - Chain 4 holds the ``reg_clk`` flops alone.
     - scan shift simulation, hold in ``scan_shift`` at FF
   * - DR-16
     - The outcome of a clear-on-read register against a register-port
       reset was open, as were counter widths and saturation.
     - low
     - The specification states each outcome. Counters are 32 bits and
       saturate, and a read handed to the core before the reset still
       clears its register.
     - ``+test=registers``, ``+test=reg_reset``
   * - DR-17
     - The top's share of insertion delay needs a wide trunk. The top's cell
       count leaves out the broadcast repeaters. Hold cells may be banned by
       the kit update. The top's IR share depends on how it is fed.
     - low
     - A double-width trunk, a count at the first placement, the ECO plan,
       and a feed over the M9 power pins.
     - skew and insertion-delay script, cell count of the first top
       placement in the run records, ECO sign-off, static IR drop of the top
   * - R2-1
     - A request sent in the cycle ``fab{i}_ready`` rises would be counted
       and then announced again by the fabric, so the allocator would grant a
       cell that does not exist and its end-of-packet FIFO would be out of
       step.
     - high
     - A request is counted only if ``fab{i}_ready`` was high at the pins in
       the previous cycle, so the fabric's re-announcement starts in the
       first cycle after it saw ready high. Ready stays low for
       ``READY_DELAY`` cycles after core reset ends, so that every cell
       granted before the reset has arrived and been dropped.
     - ``+test=voq_tokens``, ``+test=core_reset``
   * - R2-2
     - Port registers see the clock over 400 ps after the block's clock
       pin, but the port delays were counted from that pin. An output
       launched that late cannot meet a 400 ps output delay, and inputs would
       be checked against an edge that much later than the neighbour's.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       as sign-off timing measures them. The neighbours must be clocked by
       the chip's tree with the same latency as the port registers of their
       clock, which Solent-PB integration, section Clocks and their latency,
       gives for each clock and corner, and inputs have a minimum delay of
       0 ps from that arrival.
     - sign-off timing with port budgets, flat timing script,
       insertion-delay script
   * - R2-3
     - After ``reg_rst_n`` alone, the acknowledge of an access that was in
       flight in the core domain could arrive after a new request and
       complete it with the old data.
     - medium
     - The core side exports a busy level from the capture of a request
       until its handshake is idle, synchronized to ``reg_clk``. After
       ``reg_rst_n`` the front end accepts no request until the synchronized
       acknowledge and busy have both been low for three ``reg_clk`` cycles.
     - ``+test=reg_reset``

Findings from implementation
----------------------------

The rows below were found by the testbench, the project's checks and the
layout runs after the review. Each names the run or test that showed it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I-1
     - With every VOQ backlogged by 2-cell packets, a queue whose last packet
       had just been picked still looked backlogged for a cycle, kept the
       turn and lost the next pick slot. The slowest port sent 998 cells per
       1,000 cycles, and a lost slot never came back.
     - high
     - The scheduler's waiting set leaves out a queue whose only packet was
       picked in the previous cycle. The figure is 1,000.
     - ``+test=workload``
   * - I-2
     - With 2-cell packets new matches form every second cycle, so a priority
       diagonal that moved every cycle led with only three of its six
       positions, and 18 VOQs got no grant for 1,000 cycles while
       backlogged.
     - high
     - The diagonal moves only in cycles that start a packet, and the
       interface bounds the wait to six start edges. A VOQ whose link and
       port are locked by other packets in turn is outside that bound, and
       mixed lengths can still make it wait long. Releases 1.0 and 1.1 leave
       that open, because only a non-maximal allocator could remove it.
       Release 1.2 removes it with allocator reservations (rows R4-4 to R4-8
       and R5-1 to R5-11): every VOQ that holds a cell is start-granted
       within 1,023 x ``AGE_LIMIT`` + 19,050 cycles for packets of up to 512
       cells, 307,536 cycles at an ``AGE_LIMIT`` of 282. From release 1.3 the
       reservations are part of the RTL of both builds.
     - ``+test=workload``, ``+test=voq_tokens``. The starvation phase of
       ``+test=voq_tokens`` measured a longest wait of 2,901 cycles with the
       link and port of a VOQ locked in turn by other packets. On release
       1.2 that part is unchanged (it never passes 258 of 282), and its
       second part, with equal blockers that starve the VOQ for good on
       release 1.0, ends in one reservation, a longest wait of 1,163 cycles
       and 489 packets served; the model of the reservations keeps its bound
       at 4x1 and 2x2 (record r032). The whole ``make signoff`` of release
       1.3 gives the same figures on the merged RTL (record r033).
   * - I-3
     - Root gates at the clock entry put the launch and capture registers of
       every boundary path on branches that shared nothing below the entry.
       The insertion was about 1,000 to 1,100 ps and the top needed about
       36,500 hold buffers (record r009).
     - high
     - One spine with the root gates at its taps (record r011): insertion
       745 ps and 23,691 hold buffers. With hold repaired on global-route
       wires (records r016 and r017) the hold buffers are 11,441, and the
       insertion measured flat is 729.7 ps. The 595 ps target is still missed
       by about 135 ps and stands open (row CR-1).
     - clock-tree script, sign-off timing of the top
   * - I-4
     - The top holds 94,831 placed cells against the ceiling of 36,000: the
       broadcast's 2.2 million um of wire takes a repeater about every
       100 um at SS, and the clock spread still costs hold buffers.
     - medium
     - Three attempts: the spine (record r011), hold repair on global-route
       wires without the router's crosstalk cures (record r016, 77,545 cells)
       and the pipelined control paths (record r017, 80,202 cells, of which
       about 35,800 are repeaters and repair buffers and 11,441 hold
       buffers). Fewer broadcast wires would need a change of the crossbar's
       architecture. Open with its best figure.
     - placed-cell count in the run records
   * - I-5
     - The register master's write flag and address reached every
       partition's ``rb_`` pins unknown after reset, until the first access.
     - low
     - Both registers are reset.
     - ``check-reset-x``
   * - I-6
     - Timing repair folded the buffer of ``mac_ready`` into the gate behind
       it, so the port had no buffer.
     - low
     - The port buffers are kept through repair.
     - sign-off's electrical check of the partition
   * - I-7
     - The partition's setup slack at SS after routing is 10 to 26 ps, short
       of the 50 ps (5%) margin that the plan asks for at freeze. About
       30 ps of the worst path, from one link RAM to another, is derate on
       the RAMs' unshared clock insertion.
     - medium
     - None yet. Open until a structural change is made.
     - partition sign-off timing, records r003 and r013

Review of the clock plan change
-------------------------------

The rows below come from the review of the spine with the root gates at its
taps (records r011 and r012).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - With the plan's own figures the spine takes about 261 ps, the
       partition about 280 ps and the late derate about 28 ps, which leaves
       about 26 ps of the 595 ps insertion for the entry buffer, the root gate
       and its wire. The routed top measured 745 ps (record r011).
     - high
     - None that meets it. The insertion stands at 723.1 ps, measured on
       sign-off's extraction (record r035); records r022 (row R3-4), r029
       and r035 hold the attempts. Open.
     - clock-tree script
   * - CR-2
     - A centre crossbar register on tap 3 and a multiplexer register above
       partition 0 share only the first spine stages, so about 66 ps of
       derate falls on the path at SS, and the 27 ps spread of the partition
       pins leaves 7 ps for any mismatch between groups.
     - medium
     - The control paths across the strip were pipelined (record r017), so
       that skew on them costs no setup. Open for the skew target itself.
     - clock-tree script, flat timing
   * - CR-3
     - The centre column lies halfway between taps 2 and 3, so the nearest-tap
       rule put the allocator's one-cycle loops on both halves of the spine,
       with about 66 ps of derate and hold padding at every such end.
     - medium
     - The whole centre column hangs on tap 2 (record r017).
     - sign-off timing of the top
   * - CR-4
     - The 23,691 hold buffers of record r011 are about 9 a boundary bit,
       where the plan's skew model needs about 3.
     - medium
     - Most of them sat on the fabric inputs and were put in on placement
       estimates of the tree. Hold is now repaired on global-route wires and
       only where it misses: 10,225 hold buffers (record r016), 11,441 with
       the pipelined RTL (record r017).
     - placed-cell count in the run records
   * - CR-5
     - The plan put the root gates at the centre in one place and at the taps
       in another, and said that a boundary register shares the route down to
       the partition pin, where it shares it only to the gate's output.
     - low
     - The plan's text is corrected.
     - this review

Closure and kit-update review
-----------------------------

The plan's sections on closure after RTL freeze and on the kit-update ECO were
reviewed by a reviewer given only the requirements and the plan. Rows R3-1 to
R3-8 are that review's findings. R3-6 was not adopted, with the reason given.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The count of changed instances left out added cells and had no fixed
       denominator: a hold repair that adds 11,000 buffers to the top counted
       0%, and a top with 6% of its own cells changed passed at 3% when
       counted flat with six lightly touched partitions.
     - serious
     - Each level is counted alone, against its own frozen instances that
       are not banned. Resized, moved or removed instances count, and so does
       every added instance but a banned cell's replacement; partitions,
       macros, fill, decap and taps do not.
     - the ECO's changed-instance count (``scripts/count_changed.py``) and
       its bad cases, which add buffers, move cells and leave a banned cell
   * - R3-2
     - The ECO had no clock step, and the clock figures no margin for the
       update. The partition's tree below its trunk runs on M2 to M5 and
       slows by about 3%, which would take a frozen 590 ps insertion over
       595 ps and use up the skew margin at the top's taps.
     - serious
     - The update's clock cost was measured on the frozen layouts (record
       r021): the partition's latest register 6.0 ps later and its register
       skew 1.5 ps lower, the top's insertion 8.5 ps later. The ECO resizes
       the tree after the banned cells are replaced, before setup and hold,
       and writes the partition's views with the new latency, which the top
       then meets at its taps. The insertion target itself is missed by
       about 140 ps before the update and stays open.
     - record r021; the clock-tree check on the ECO builds
   * - R3-3
     - Dropping the 5% setup margin left the update's cost unplanned. The
       partition's link loop and hundreds of broadcast bits at the top fail
       together, and upsizing repeaters on 300 paths would take the whole 4%
       of the top.
     - serious
     - The margin at freeze is the measured cost (record r021). The partition
       keeps +9.7 ps under the update, so it carries its cost. The top's
       broadcast and fabric inputs lose up to 48 ps; the plan recovers them
       in the ECO by routing the failing nets again on M6 and M7, which the
       update leaves alone and which changes no instance, and sizes only what
       remains.
     - record r021, repeated on the layout of commit 434c6b4; the ECO's
       changed-instance count
   * - R3-4
     - The insertion remedies named horizontal runs on M7, a vertical layer,
       and three partial attempts, partly at the partition, could send a
       134 ps spine gap to the pending list without a sound attempt.
     - serious
     - The spine runs on M6 with vertical drops on M7. Three cumulative
       attempts, each with its expected and measured saving (record r022):
       a wide-wire rule, which sign-off's extraction does not credit; stages
       and drive from measured stage delays, 27 ps; a partition trunk, 14 ps
       worse at the tree stage. The present figure, 723.1 ps (record r035),
       stands in the pending list with its cause.
     - record r022; ``check-clock-tree``
   * - R3-5
     - Banned hold buffers could not be replaced by cells of the same
       function without losing hold at FF, and the top carried about 11,000
       hold buffers.
     - serious
     - Hold repair at both levels uses BUFx2 and BUFx4 alone, so the update
       bans none of the hold buffers (record r021 counts no banned buffer).
       The top's hold buffers are counted by endpoint group, and moving the
       repair from global route to the routed layout on sign-off's extraction
       took them from 12,218 to 7,429 (11,054 in r020). The largest group,
       5,549 on the fabric inputs, follows from local gates that route 35 to
       54 ps after the mean arrival at FF; that is not fixed.
     - ``check-hold-buffers``; records r021 and r022
   * - R3-6
     - The locked cell ceiling applied to synthesized cells was read as a
       relaxation.
     - lesser
     - Not adopted. The requirements give the counts as estimates, and the
       locked ceiling is sign-off's check on synthesized cells, which the top
       meets (28,284 against 36,000). The plan's size is corrected to the
       measured placed count, with its parts counted apart.
     - sign-off's size check; the plan, section Sizes
   * - R3-7
     - A banned set chosen by name missed four-input compound cells
       (A2O1A1Ixp33, O2A1O1Ixp33, O2A1O1Ixp5).
     - lesser
     - The kit script finds the set from the cells' Liberty functions,
       prints it (40 names, the compound cells among them) and writes one
       list that serves dont_use and every count. It fails on an empty class.
     - ``make kit`` and ``make kit-bad``; ``make count-banned-bad``
   * - R3-8
     - The ECO configurations read kit files made at build time, so a target
       that reads them fails unless the kit is derived first, and the hand-off
       views of the ECO builds were incomplete.
     - lesser
     - Make derives the kit before every target that reads an ECO
       configuration, then runs the partition ECO, its views, the top ECO and
       both ECO sign-offs in that order; hand-off lists every view for each
       level and build.
     - ``make signoff`` whole from a clean checkout, ECO builds included,
       and ``make handoff`` (record r028)
   * - R4-1
     - The next insertion attempt planned, shorter spine stages, could not
       gain. The script rounds each run up to whole stages, so the outer
       path is 74.5, 155, 155, 206 and 74.5 um with about 90 ps of wire, and
       the spacing with the least delay per um for BUFx16f on this wire is
       about 190 um. At 150 um the wire gives back about 30 ps and two more
       buffers cost 64 to 120 ps. The six cells alone put the pins at about
       334 ps.
     - serious
     - The shorter-stage attempt is dropped. The plan gives where the
       insertion goes, and any further attempt must change the cells on the
       path or the partition's tree and show a measured gain. The pending
       row keeps the arithmetic.
     - the plan, section Clock; record r029
   * - R4-2
     - On the layout of releases 1.0 to 1.2 the partition took 313 ps or
       more of the 737.3 ps, above its 295 ps share, while the top aimed
       every boundary group at the pin plus 280 ps, 20 to 30 ps ahead of the
       partition's flops, which builds raw skew into every boundary path.
     - serious
     - Attempt 2 of record r029 measured the clock latency of the
       partition's boundary flops on its routed layout at SS with the late
       derate (299.0 to 315.4 ps) and aimed every group at the middle of that
       range. It was taken back with the balance stage (row R4-3), so the
       released flow still aims at 280 ps. On the layout of record r035 the
       partition takes 293.1 ps from its root gate's output to its latest
       flop, within its share, and the plan places the insertion miss in the
       top. The partition's tree was not changed, so the partition keeps its
       sign-off.
     - ``check-clock-tree`` by class, before and after (record r029)
   * - R4-3
     - A 30 ps derate share cannot hold for pairs across the spine's two
       halves (``g_link[1].u_xbar_centre`` under tap 2 and
       ``g_port[5].u_xbar_out`` behind root gate 5), which share only the
       entry stage. Such pairs carry about 65 ps of derate, and the centre
       registers cannot move under one tap with all their captures.
     - serious
     - The budget for cross-half pairs is about 65 ps of derate and at most
       35 ps of raw skew, so every group must route within about 15 ps of its
       target. On an earlier layout a balance stage after the first detailed
       route brought each group within 12 ps of its target before hold repair
       and the skew to 113.6 ps, but the kit-update ECO then missed setup
       by 16.4 ps or more, so the stage was taken back. Measured, such pairs
       carry 60 to 65 ps of derate and also 23 to 32 ps of early and late
       load difference, so they reach 100 ps only with their registers within
       about 5 to 15 ps. The target stays open at 123.2 ps (record r035),
       after the spine's spacing rules brought the taps within 8.6 ps.
     - ``check-clock-tree`` by class (records r029 and r035)

Allocator reservation review
----------------------------

Rows R4-4 to R4-8 are the findings of the review of the plan's section on
allocator reservations for release 1.2. Rows R5-1 to R5-11 are the findings
of a second review of the reservation section, by a reviewer given only the
requirements, the specification and Solent-PB interface, who worked concrete
cases through the text and read neither the RTL nor the testbench. R5-4 stays
open, and so do the parts of R5-2, R5-3 and R5-7 that the testbench does not
exercise.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-4
     - A pointer that moves on from an urgent VOQ that it cannot reserve can
       miss it forever. (0, 0) is urgent at index 0, and (1, 0), (2, 0) and
       (3, 0) are urgent with long packets. The reservation of port 0 passes
       from one of them to the next, and port 0 is reserved in every cycle
       in which the pointer is at index 0.
     - serious
     - The pointer stops at an urgent VOQ that is not reserved
       (``pointer_hold = |(urgent & ~reserved & onehot(pointer))``), so it
       stays until the reservation stands and moves on in the next cycle, or
       until the VOQ's age is cleared by its start grant. It reads no grant
       of the current cycle. The plan derives the bound with these stops, at
       most L + 3 cycles each.
     - a directed case in ``+test=voq_tokens`` with three urgent VOQs of
       port 0 behind (0, 0) that asserts the bound; the reservation model,
       and ``make model-reserve-bad``, whose pointer does not stop and which
       breaks the bound
   * - R4-5
     - A reservation made in the cycle of its VOQ's start grant, or in the
       next, need never end. The age is cleared from the grant record one
       cycle late, so a VOQ granted a single 2-cell packet is still urgent in
       the next cycle and can be reserved then. After its end grant it holds
       no cell, and its link and port stay masked until the fabric announces
       another packet on it.
     - serious
     - A VOQ is taken only when it waits and the grant record does not show
       its start grant, all from registers. This cycle's grant enters only
       the last gate (``held = (reserved | reserve_set) & waiting``,
       ``next_reserved = held & ~next_grant``), so the reservation register
       ends exactly with the grant and with any cycle in which the VOQ does
       not wait. The link and port ORs are taken from ``held`` and show the
       reservation one cycle longer. In that cycle the VOQ is inside its
       lock, or after a single-cell packet its link and port stay idle.
     - a directed case in ``+test=voq_tokens`` in which an urgent VOQ is
       granted a single short packet as the pointer reaches it; the RTL
       assertion that a reserved VOQ holds a cell and is outside a lock, in
       every cycle; the same invariant in the reservation model, with the
       ORs as registers
   * - R4-6
     - The mask breaks the six-start-edge bound for a free VOQ. (2, 0) with
       link 2 and port 0 unlocked is free by the definition of release 1.1,
       but is masked while port 0 is reserved for (0, 0), and the
       testbench's allocation monitor fails it.
     - lesser
     - For release 1.2 a VOQ is free when neither its link nor its port is
       locked to another VOQ, and it is reserved or neither its link nor its
       port is marked. Solent-PB interface, section Fairness, states the
       marks on the pins, with their one edge after the reserved VOQ's start
       grant, so the monitor can follow them.
     - the allocation monitor, with the new definition, in every run
   * - R4-7
     - An ``AGE_LIMIT`` above every pass count seen in the testbench would
       come from the starvation phase, where reservations must fire. About
       264 passes there would need 10-bit ages, no reservation would be made
       in that phase, and the bound of the plan would grow to about 289,000
       cycles at an ``AGE_LIMIT`` of 264, or 559,000 at 528.
     - lesser
     - ``AGE_LIMIT`` is twice the largest pass count of ordinary traffic,
       the workload's phases with every VOQ backlogged: 2 x 141 = 282, from
       ``+test=workload`` of 2026-12-22, with 9-bit ages. The workload prints
       the number of reservations made, which must be zero. The starvation
       phase of ``+test=voq_tokens`` reached 258 passes (run of 2026-12-22
       on the patched testbench), below 282, so no reservation fired in it,
       and a longer window does not change that. The rule is kept, and the
       phase gained a second part with equal blockers, in which its target
       is reserved once (row R5-5).
     - the figures of ``+test=workload``: reservations made (0) and the
       largest pass count; the starvation phase of ``+test=voq_tokens``,
       which fails unless its target is reserved
   * - R4-8
     - A bound in cycles for 288-cell packets is short of the longest lock.
       ``MAX_LENGTH`` is writable up to 511, the sideband carries up to 512
       cells, and a packet that a port refuses is still granted whole.
     - lesser
     - The bound in cycles is derived for 512 cells (1,023 ``AGE_LIMIT`` +
       19,050 cycles, 307,536 cycles or 307.5 us at 1.0 GHz for an
       ``AGE_LIMIT`` of 282).
     - the plan's derivation, section Allocator reservations (release 1.2);
       a directed case in ``+test=voq_tokens`` with 512-cell packets
   * - R5-1
     - A lock lasts until the grant of the cell announced with end of
       packet, and no fabric rule limited the cells between a start and an
       end announcement, so L = 512 had no source at the pins. A 700-cell
       packet of (1, 0) that starts at s holds port 0 until s + 699, and
       (0, 0), taken at s, is granted at s + 700 instead of by s + 512. If
       the end-of-packet bit is lost, the lock never ends, link 0 stays
       masked and the pointer stops for good, so no urgent VOQ is served.
     - serious
     - Adopted as a fabric rule. Solent-PB interface, section Requests,
       allows at most 512 cells from a start-of-packet announcement to its
       end announcement, and the plan takes L from that rule as a
       precondition of W. The allocator does not enforce it, since this
       release makes no RTL change, so a longer packet still holds its lock
       and W then fails. The alternative, an allocator that ends a lock after
       its 512th grant, is not adopted for the same reason.
     - the fabric monitor's check of at most 512 cells a packet, seen to
       fail by ``make sim-alloc-long-bad``; the 512-cell case of
       ``+test=voq_tokens``
   * - R5-2
     - No listed run showed a reservation in the RTL at an ``AGE_LIMIT`` of
       282. The workload makes none by construction, the starvation phase
       reached 258 passes, and the model runs at an ``AGE_LIMIT`` of 1, so a
       directed case whose VOQs never became urgent would pass its bound
       without testing it.
     - serious
     - Each directed reservation case of ``+test=voq_tokens`` checks its
       events as cover points (the target urgent, the pointer stopped at it,
       the target taken, and behind the three urgent VOQs of port 0 the
       pointer waiting at (0, 0) while port 0 is marked) and fails when one
       is missing. The starvation phase fails unless its target is reserved.
       A run at a small ``AGE_LIMIT`` is not possible, because the sign-off
       bench may not override the RTL's parameters, so the directed cases
       drive enough passes to reach 282. The bench fails on an allocator
       whose pointer does not stop and on one with a wrong mask (``make
       sim-alloc-bad``), and the model on the pointer (``make
       model-reserve-bad``).
     - the cover points of ``+test=voq_tokens``; the reservation model and
       ``make model-reserve-bad``
   * - R5-3
     - The bound was "suspended" while a packet waits for a withheld cell,
       which a monitor can read as a pause or as a restart, and it did not
       say whose bound. (5, 5) waits from k, (2, 0) has no cell from
       k + 100 to k + 5,000, and reserved (0, 0) waits for it. One reading
       allows k + W + 4,900, the other k + 5,000 + W.
     - serious
     - Adopted. Solent-PB interface, section Reservations (release 1.2),
       defines a stall on the pins (a link locked to a port whose VOQ holds
       no cell) and states the one rule: a VOQ that waits at edge k is
       start-granted by max(k, s + 1) + W, with s the last stall on any link
       before that grant. The plan refers to it and says why only the
       restart follows from the derivation. The fabric model never withholds
       the announcement of a cell of a packet in progress, so the rule is
       specified but not exercised. This is a weakness of the bench and
       stays open.
     - the allocation monitor's W check, which equals the rule when there is
       no stall; the stall itself is not covered (open)
   * - R5-4
     - "In ordinary traffic no reservation is made" rested on one seed and
       one pattern, from the run that also sets ``AGE_LIMIT``. With (0, 0)
       reserved and port 0 locked by a 288-cell packet, link 0 sends nothing
       for 286 cycles, and the masked (0, q) can gather about 143 passes
       meanwhile, which with the 141 of ordinary traffic is enough to make
       the next VOQ urgent.
     - lesser
     - The sentence is removed. The plan gives the one measured run
       (``+test=workload`` of 2026-12-22) and says plainly that other seeds,
       longer runs and incast or hotspot patterns were not measured and that
       a cascade of reservations has not been ruled out. Open.
     - the figures of ``+test=workload``; no run covers the cascade (open)
   * - R5-5
     - The conflict between ``AGE_LIMIT`` and the starvation phase was
       open, stated in the plan only, and at 282 W is about 100 times the
       wait that release 1.2 was made to bound.
     - lesser
     - ``AGE_LIMIT`` stays tied to ordinary traffic at 282. The 23- and
       21-cell pattern of the starvation phase repeats and never passes 258,
       so the phase has a second part with equal 8-cell blockers, which
       starve the target for good without reservations. There the target is
       reserved once and then served (489 packets, longest wait 1,163
       cycles, against 2,901 in the first part). Both documents say that W
       is a guarantee for the worst case and not a service level.
     - the starvation phase of ``+test=voq_tokens``, which fails unless its
       target is reserved
   * - R5-6
     - The interface called the allocation maximal without a qualifier. With
       (0, 0) reserved, port 0 locked and link 0 unlocked, (0, 1) holds a
       cell for a free port 1 and link 0 is not granted, so a monitor that
       checks maximality from that sentence fails.
     - lesser
     - Solent-PB interface, section Grants, now says that the allocation is
       maximal among the VOQs that hold a cell and are free, and that in
       release 1.2 a marked link or port can stay idle.
     - the allocation monitor's check that a free VOQ that holds a cell has
       its link or its port granted, with the definition of free of release
       1.2
   * - R5-7
     - A withheld cell now idles a second link or port. With (2, 0) stalled
       and (0, 0) reserved behind it, link 0 stays idle for (0, 1) to (0, 5)
       while ports 1 to 5 are free, and once the pointer reaches an urgent
       VOQ of link 0 or port 0 no reservation is made anywhere. The
       interface said this only vaguely.
     - lesser
     - Solent-PB interface, section Reservations (release 1.2), states it
       plainly with this case. Dropping a reservation that is not granted
       L + 2 cycles after it was taken is not adopted, because the RTL is
       frozen to the reviewed patch, and it never fires without a stall.
     - not covered, since the fabric model makes no stall (row R5-3)
   * - R5-8
     - Core reset was not anchored at the pins. The internal reset ends an
       unknown number of cycles after ``core_rst_n``, grants can follow for
       up to 8 edges, and W did not say that a wait ends at a reset.
     - lesser
     - The rules and W are anchored at R, the first edge after core reset
       that samples ``fab{i}_ready`` high. They do not apply from
       ``core_rst_n`` first sampled low up to R, and a wait ends at the
       reset. At R every age is 0, nothing holds a cell, is reserved or is
       marked, and the pointer is at index 14. W applies to waits from
       R + 5. The plan gives the three-edge offset from which 14 follows.
     - the core reset in a reservation of ``+test=voq_tokens``; the
       allocation monitor, which skips from ``core_rst_n`` low to R and
       counts waits from R + 5
   * - R5-9
     - The idle edge after a single-cell start grant of a reserved VOQ was
       promised but not tested, because the directed case uses a 2-cell
       packet, whose lock hides the mark.
     - lesser
     - A single-cell variant of the case of row R4-5 is added. It checks
       that the VOQ's link and port are idle for exactly one edge and that
       no reservation is left.
     - the single-cell variant in ``+test=voq_tokens``
   * - R5-10
     - Numbers and wording: the derivation of ``AGE_LIMIT`` and 141 stood
       in both documents, 258 had no run, the value was said to be in
       ``pbt_alloc`` while the unit is ``pbt_reserve``, the facts were said
       to follow from the RTL, the plan lacked the offset behind the pointer
       index 14, and "moves on at the first edge at which its VOQ is
       reserved" was ambiguous.
     - lesser
     - The derivation and 141 are in the plan alone, and the interface
       refers to it. 258 is dated (``+test=voq_tokens`` of 2026-12-22 on the
       patched testbench). The value is the parameter ``AGE_LIMIT`` of
       ``pbt_alloc``, passed to ``pbt_reserve``. The facts follow from the
       rules, and the plan gives the three-edge offset. Both documents say
       that the pointer still shows a VOQ at its first reserved edge and the
       next index one edge later.
     - this review
   * - R5-11
     - The size of the change and its limit were not stated. The reviewer
       counted about 378 added flops and asked which database release 1.2
       is built on and whether its cells count against the kit-update
       ECO's 4%.
     - lesser
     - The ECO is built on the routed top of the kit-update ECO and counted
       against that build, with a limit of its own in the ECO's settings
       (``ALLOC_CHANGE_LIMIT``), and the 4% of the kit-update ECO does not
       apply. The plan's register table now also lists the 36 flops of
       ``blocked``, the copy of the marks for each VOQ, so the unit adds
       414 flops.
     - the allocator ECO's changed-instance count

Scheduler, admission and register reset review
----------------------------------------------

Rows R6-1 to R6-6 come from a review of three changes: the scheduler's front
descriptors and one-cycle run of turns, the admission term ``free`` with the
depths that feed it, and the register port across a core reset. The reviewer
was given only the requirements, the plan and Solent-PB interface, worked
cases through them cycle by cycle, and named the covering runs only after the
rows were written. The fixes but R6-2's are proposals and are not yet part of
the plan.
No fault was found in the bounds that were recomputed: pick to first cell at
the pins, one cell a cycle at a ``QUANTUM`` of 1 with 2- to 5-cell packets,
and the sum of the depths within 1024.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - Queue 0 holds one packet P1, in its front register, and P1 is picked
       at edge n. The descriptor of the next packet P2 is written in cycle
       n + 1, to the slot that the D1 read of P1's successor reads in that
       cycle. The write waits in the holding register, so the read returns
       the slot's old contents, and P2 did not go straight to the front
       because the front was still full when it arrived. Queue 0 then takes
       a stale descriptor, or keeps P2 in its RAM list behind an empty front
       and is never picked again.
     - serious
     - The successor read loads the front only for a visible successor. A
       queue whose front is empty and whose RAM list is not reads its head
       in the next free descriptor-read cycle. The plan states the cycle
       from which an arriving descriptor goes straight to the front.
     - open for a directed case, which no run times. The RTL takes an
       arriving descriptor straight to the front whenever the front is free
       or being taken and the RAM list is empty, and ``pb_desc``'s
       assertions (a pick finds its front full, a held write never meets a
       read of its RAM) run in every bench run
   * - R6-2
     - ``QUANTUM0`` is 0 and queue 0 alone is backlogged. Solent-PB
       interface, section Scheduling, says both that a backlogged port sends
       one cell every cycle at any ``QUANTUM`` and that a quantum of zero
       stops the queue. The port sends nothing, and while queue 0 holds its
       packets ``tel_busy`` keeps the root gate open and orphaned cells are
       never returned.
     - lesser
     - The throughput sentence is limited to a ``QUANTUM`` of 1 or more, and
       the interface says that a queue at 0 keeps its packets until its
       quantum is written.
     - closed in the documents: Solent-PB interface, sections Scheduling
       and MAC egress, give one cell every cycle only while an eligible
       queue with a nonzero ``QUANTUM`` is backlogged. No run writes a
       ``QUANTUM`` of 0
   * - R6-3
     - Queue 0 is paused with 507 packets of 2 cells (``ADMIT0`` exponent
       15), so ``FREE_DESC`` is 1. Packet A ends and packet B starts in the
       next cycle. B is admitted at E1 a cycle before A's descriptor write
       at E3 takes the last free descriptor, so B finds none for its new
       tail at its own end.
     - serious
     - Admission counts the descriptor of an earlier admitted packet as
       taken, as it counts that packet's cells, and Solent-PB interface,
       section Admission, says so in the descriptor rule.
     - the descriptor phase of ``+test=framing``, whose 509th packet on a
       VOQ follows the 508th without a gap and must be refused
   * - R6-4
     - A packet with a length field of 19 (L = 20) ends at cell 5 and is
       kept with its discard bit. The descriptor has one 9-bit length. If it
       holds 20, the read follows the link word of cell 5, which is never
       written, and frees a live slot. If it holds 5, the depth keeps 15
       cells that are never taken off, ``tel_depth`` is never zero again and
       the bitmaps are never reloaded. The deficit charge also depends on
       which length is kept.
     - serious
     - The descriptor keeps the written count beside L, for example in the
       timestamp field, which a discarded packet does not use. The
       interface states that L is charged.
     - the long discards of ``+test=admission`` (2 cells written of 256),
       and ``+test=framing``
   * - R6-5
     - Queue 0 holds one 288-cell packet, which is picked at edge n. From
       n + 2 no class holds a packet, none is assembled and no link write is
       pending, so the reload condition of the plan holds before the
       packet's head cell is read. Its 288 slots are marked free, the next
       admitted packet is written into them, and the read of the old packet
       sends the new one's cells and follows its links.
     - serious
     - The bitmaps are reloaded only when the sum of the depths is zero and
       the read stage is idle, which is what Solent-PB interface, section
       Link errors, means by a port that holds no packet.
     - open for a directed case. The RTL reloads only when the sum of the
       depths is zero, which counts a picked packet's cells until they are
       read, and every descriptor is free
   * - R6-6
     - The plan does not say whether core reset clears the ``core_clk``
       side's request, acknowledge, busy and read-data flops, and both
       choices fail. If cleared, a write of ``SCRATCH`` acknowledged one
       cycle before the reset takes effect raises ``reg_ack`` during the
       reset. After the minimum 8 cycles of reset the core side still sees
       the request high, because the master lowers ``reg_req`` only after
       ``reg_ack`` and the fall takes two synchronizers to return, so it
       writes ``SCRATCH`` again on the reset state. If held, a port read
       launched on ``rb_`` in the cycle before the reset gets its
       ``rb_rvalid`` during the reset, the core side waits for it with busy
       high for good, and not even ``reg_rst_n`` frees the port.
     - serious
     - Core reset ends the access in progress but not the acknowledge, busy
       and read-data flops, which are reset only while both resets are
       asserted. An access not yet acknowledged is then captured again
       after the reset, and one already acknowledged is not.
     - the register sweeps of ``+test=core_reset`` for the cleared case
       (top registers, request held 30 cycles past the acknowledge). A port
       access in flight on ``rb_`` is not covered (open)
