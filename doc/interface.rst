Solent-PB interface
===================

Solent-PB is the egress packet buffer for six 200GbE ports. Cells of 256 bits
arrive from the ingress VOQs on six fabric links, are granted by a 6x6
allocator, and are stored in one port partition for each egress port. Each
partition queues whole packets in up to eight class queues, schedules them by
deficit round robin, marks ECN-capable packets that waited too long, and sends
them to its MAC. This page gives what you see at the pins and registers of the
top level ``solent_pb`` and of the port partition ``pb_port``, in enough detail
to build a self-checking testbench.

Unless stated otherwise, every signal is sampled on the rising edge of its
clock. "Edge k" is the k-th rising edge of ``core_clk``, a value "at edge k" is
the value sampled there, and a cycle count between two events is the
difference of their edge numbers.

Fixed parameters
----------------

============================  =====  ==========================================
Name                          Value  Meaning
============================  =====  ==========================================
``FAB_LATENCY``               4      cycles from a grant on ``fab{i}_gnt`` to its cell on ``fab{i}_valid``
``MAC_SKID``                  12     most cells sent after ``mac{p}_ready`` is first sampled low
``NUM_CLASSES``               4      class queues in each port (4 to 8 accepted)
``RB_LATENCY``                2      cycles from ``rb_valid`` to ``rb_rvalid`` in a partition
``READY_DELAY``               16     cycles from the end of core reset to ``fab{i}_ready`` rising
``AGE_LIMIT``                 282    from release 1.2: passes that make a VOQ urgent (see `Fairness`_)
============================  =====  ==========================================

``AGE_LIMIT`` is set from ordinary traffic, as Solent-PB design plan,
section Allocator reservations (release 1.2), derives it.

The bounds below are not parameters of the RTL. The design must meet them, and
a testbench may treat a miss as an error.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Bound
     - Cycles
     - From and to
   * - core reset entry
     - 8
     - from ``core_rst_n`` first sampled low to ``fab{i}_ready`` low and
       ``fab{i}_gnt`` zero
   * - egress reset entry
     - 12
     - from ``core_rst_n`` first sampled low to ``mac{p}_valid`` low for the
       rest of the reset
   * - core reset exit
     - ``READY_DELAY`` + 8
     - most cycles from ``core_rst_n`` first sampled high to
       ``fab{i}_ready`` high (at least ``READY_DELAY``)
   * - pause
     - 24
     - edges with ``mac{p}_ready`` high, from the edge at which
       ``mac{p}_pause[c]`` is first sampled high up to, and not including,
       the edge of the last start cell of a paused queue
   * - telemetry
     - 8
     - age of ``tel_depth{p}`` against the port's queue depths
   * - register access
     - 32 ``reg_clk``
     - from ``reg_req`` sampled high to ``reg_ack`` high, counted from the
       later of the request and the end of both resets
   * - root gate close
     - ``GATE_TAIL`` + 32
     - from the last event that holds a gate open to ``GATE_OPEN[p]`` low

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``reg_clk`` at 200 MHz, and the two are
asynchronous. In scan shift both run at 100 MHz. Both clocks must run while
their reset is asserted, because every flop has a synchronous reset.

``core_rst_n`` and ``reg_rst_n`` are low-active and asynchronous at the pins.
Each one passes a two-flop synchronizer and a few distribution registers
inside the block, so it takes effect some cycles after the pin changes (see
the bounds above). Hold each reset low for at least 8 cycles of its own clock.
After a scan shift, assert both resets before functional use.

A reset of one domain alone has the following effect.

``core_rst_n`` alone
   Every queue is emptied and every cell slot and descriptor is free again.
   Counters and registers of the ``core_clk`` domain (all registers of the top
   and of the ports) return to their reset values. ``fab{i}_ready`` falls and
   no grant is given from then on, and any lock is dropped. A cell that arrives
   while ``fab{i}_ready`` is low is dropped and not counted. A port that is in
   the middle of a frame at its ``mac`` pins sends one cell with end of packet
   and abort set, then holds ``mac{p}_valid`` low. ``tel_depth{p}`` reads zero.
   A register access that is open meanwhile is performed at most once, on the
   reset state if it is performed after the reset (see `Handshake`_).
   ``fab{i}_ready`` rises ``READY_DELAY`` cycles after the core reset ends
   inside the block.

``reg_rst_n`` alone
   The register front end returns to idle and ``reg_ack`` is driven low.
   Traffic is not affected. An access that the front end had already handed
   to the ``core_clk`` side completes there, so a write is done whole or not
   at all and a read of a clear-on-read register clears it although its data
   is lost. The front end accepts a new request only after the handshake is
   idle again (see `Register port`_).

No port accepts a transfer while the logic behind it is in reset. While the
``core_clk`` logic is in reset, requests on ``fab{i}_req`` are ignored, cells
on ``fab{i}_valid`` are dropped, ``mac{p}_ready`` and ``mac{p}_pause`` are
ignored and no register access is performed. While the front end is in reset,
``reg_req`` is ignored.

Top-level ports
---------------

i and p run from 0 to 5.

=============================  ====  ==========  ===============================
Port                           Dir   Clock       Function
=============================  ====  ==========  ===============================
``core_clk``                   in    --          1.0 GHz core clock
``core_rst_n``                 in    async       core reset, low-active
``fab{i}_valid``               in    core_clk    a granted cell is on the link
``fab{i}_data[255:0]``         in    core_clk    cell data
``fab{i}_side[23:0]``          in    core_clk    cell sideband
``fab{i}_req[5:0]``            in    core_clk    bit p: one cell entered VOQ (i, p)
``fab{i}_req_eop[5:0]``        in    core_clk    bit p: that cell ends its packet
``fab{i}_gnt[5:0]``            out   core_clk    bit p: one cell of VOQ (i, p) is granted
``fab{i}_ready``               out   core_clk    the allocator counts requests
``mac{p}_valid``               out   core_clk    a cell is on the egress link
``mac{p}_data[255:0]``         out   core_clk    cell data
``mac{p}_side[23:0]``          out   core_clk    cell sideband
``mac{p}_ready``               in    core_clk    the MAC takes cells
``mac{p}_pause[7:0]``          in    core_clk    bit c: priority c may start no packet
``tel_depth{p}[10:0]``         out   core_clk    cells held by port p
``reg_clk``                    in    --          200 MHz register clock, asynchronous
``reg_rst_n``                  in    async       register port reset, low-active
``reg_req``                    in    reg_clk     four-phase request
``reg_write``                  in    reg_clk     1 write, 0 read
``reg_addr[15:0]``             in    reg_clk     byte address
``reg_wdata[31:0]``            in    reg_clk     write data
``reg_ack``                    out   reg_clk     four-phase acknowledge
``reg_rdata[31:0]``            out   reg_clk     read data, valid with ``reg_ack``
``scan_en``                    in    --          scan shift enable
``scan_in[4:0]``               in    --          scan chain inputs
``scan_out[4:0]``              out   --          scan chain outputs
=============================  ====  ==========  ===============================

Sideband
--------

Byte k of a cell (k from 0 to 31) is ``data[8k+7:8k]``, and byte 0 is the first
on the wire. A frame starts at byte 0 of its start cell.

=========  ==============================================  ===========================================
Bits       Fabric side (``fab{i}_side``, ``enq_side``)      MAC side (``mac{p}_side``, ``mac_side``)
=========  ==============================================  ===========================================
[2:0]      egress port                                     egress port
[5:3]      class                                           queue that sent the packet
[6]        start of packet                                 start of packet
[7]        end of packet                                   end of packet
[12:8]     bytes in the cell minus one                     bytes in the cell minus one
[21:13]    packet length in cells minus one (start)        packet length in cells minus one (start)
[23:22]    drop precedence                                 [22] CE set by this block, [23] abort
=========  ==============================================  ===========================================

The partition takes its egress port number from the port field of the start
cells it receives. The top writes that field from its grant record, so it is
always the partition's own port. ``mac_side[22]`` is set on every cell of a
packet whose CE bit this block set.

On the MAC side the length field is given on the start cell only and is zero
on the other cells. The bytes field is 31 on every cell but the last, which
carries the value of the packet's last cell at enqueue. An abort cell of a
link error is never the packet's last cell, so it carries 31. Data bytes past
the byte count of a last cell are sent as they arrived. Apart from the CE
rewrite, every data byte leaves as it arrived. The minimum packet is two cells
(64 bytes). A one-cell packet is outside the protocol: the partition refuses a
start cell that is also an end cell at admission and counts it in
``DROPPED{q}``. A start cell whose length field gives one cell but which is
not an end cell is admitted, and its packet is discarded because its length
disagrees with its end of packet.

Fabric links
------------

Requests
~~~~~~~~

Requests are tokens, one for each cell. The fabric pulses ``fab{i}_req[p]`` for
one cycle for every cell that enters VOQ (i, p), in the order of the cells, and
sets ``fab{i}_req_eop[p]`` in the same cycle when that cell ends its packet.
``fab{i}_req_eop[p]`` has no meaning without ``fab{i}_req[p]``. The first cell
announced on a VOQ after ``fab{i}_ready`` rises, and every cell announced after
an end-of-packet cell, starts a packet.

The fabric announces at most 512 cells on a VOQ from a start-of-packet
announcement to its end announcement, which is the longest packet that the
sideband's length field can give, whatever that field says for the packet.
The allocator does not check this. A longer packet holds its link and port
for its whole length, and a packet whose end is never announced holds them
until core reset, so the bound on the wait in `Reservations (release 1.2)`_
no longer holds. A testbench should flag such a packet as an error of the
fabric model.

Count, for each VOQ, the requests sent minus the grants received. The fabric
may send a request only while this count, taken over the earlier edges, is at
most 7, so a VOQ never holds more than 8 announced cells without a grant. The
allocator keeps the same count and an 8-entry FIFO of the end-of-packet bits.
It ignores a request that would be a ninth, which breaks the fabric's
framing, so a testbench should flag the fabric model instead.

The allocator counts a request sampled at edge k only if ``fab{i}_ready`` was
high at edge k-1. A request sent in the cycle in which ready rises is
therefore not counted, and the fabric starts its announcements in the cycle
after it first sees ready high.

Grants
~~~~~~

``fab{i}_gnt[p]`` grants exactly one cell of VOQ (i, p). The allocator obeys
these rules:

* It grants only announced cells, so for every VOQ the grants sampled up to
  edge k never exceed the requests counted up to edge k-1.
* A link gets at most one grant a cycle (``fab{i}_gnt`` has at most one bit
  set), and a port gets at most one grant a cycle over all links.
* The grant of a start-of-packet cell of VOQ (i, p) locks link i to port p
  until the grant of the cell that was announced with end of packet. While
  the lock holds, link i is granted only to port p, and port p only to link i.
* No grant is given while ``fab{i}_ready`` is low.

The lock ends with the grant of the end cell. From the next cycle, link i and
port p may each be granted to any VOQ, so a new packet can follow without a
gap. A packet's grants need not be consecutive when its cells are announced
late. Cells of a VOQ are granted in the order announced. Allocation among
competing VOQs is rotating, and maximal among the VOQs that hold a cell and
are free (see `Fairness`_). From release 1.2 a VOQ of a marked link or port is
not free, so that link or port can stay idle while one of its VOQs holds a
cell. The order is not specified beyond the bounds in Fairness.

The fabric must put the granted cell on link i exactly ``FAB_LATENCY`` cycles
after the grant: a grant sampled at edge k is answered by ``fab{i}_valid``
high at edge k + ``FAB_LATENCY``, with the cell's data and sideband.

Fairness
~~~~~~~~

The allocator's priority rotates by one step at every edge that carries a
start-of-packet grant on any link, and stays put at other edges. Six steps
bring every VOQ to the front once, which gives the following bound.

A VOQ (i, p) holds a cell at edge k when its requests counted up to edge k-4
exceed its grants sampled up to edge k-1, because a request counted at edge k
can be granted at edge k+4 at the earliest. It waits at edge k when it holds
a cell and, by the grants sampled up to edge k-1, link i is not locked to
port p. A start grant is the grant of a cell that starts a packet.

In releases 1.0 and 1.1, a VOQ (i, p) is free at edge k when, by the grants
sampled up to edge k-1, link i is not locked to another port and port p is
not locked to another link. From release 1.2 it is free at edge k when, in
addition, it is reserved at edge k or neither link i nor port p is marked at
edge k (see below). In every release, a VOQ that holds a cell and is free at six
consecutive edges with a start-of-packet grant is granted at one of them.

In releases 1.0 and 1.1 nothing bounds the wait of a VOQ whose link and port
are taken in turn by other packets. The match is maximal, so a free link is
always granted to some waiting VOQ of a free port, and a VOQ that needs both
can wait for as long as the locks of its link and its port keep alternating.
In the starvation phase of the testbench run ``+test=voq_tokens`` on release
1.0, a VOQ with 2-cell packets waited at most 2,901 cycles while 23-cell and
21-cell packets of other VOQs locked its link and its port in turn.

Reservations (release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 bounds the wait of every VOQ that holds a cell by reserving the
link and port of a VOQ that has been passed over ``AGE_LIMIT`` times.
The rules below are stated on the grants at the pins, so that a testbench can
follow them edge by edge. VOQ (i, p) has index 6i + p, and R is the first
edge after core reset at which ``fab{i}_ready`` is sampled high.

VOQ (i, p) is passed over at edge k when a start grant to another VOQ on
link i or on port p is sampled at edge k-1 and (i, p) waits at edge k. Its
age a(k) is 0 at edge R and then follows these rules, in this order:

* a(k+1) = 0 when (i, p) received a start grant at edge k-1;
* a(k+1) = a(k) + 1 when it is passed over at edge k and a(k) <
  ``AGE_LIMIT``;
* a(k+1) = a(k) otherwise.

One step of the age can stand for two start grants, one on its link and one
on its port. The VOQ is urgent at edge k when a(k) = ``AGE_LIMIT``.

A pointer visits one VOQ an edge, in index order from 0 to 35 and round
again, and is at index ``READY_DELAY`` - 2 (14) at edge R. A link or a port
is marked at edge k when one of its VOQs was held at edge k-1, and nothing is
marked at edge R. The VOQ at the pointer is taken at edge k when all of these
hold at edge k:

* it is urgent and waits;
* it received no start grant at edge k-1;
* neither its link nor its port is marked.

A VOQ is held at edge k when it waits at edge k and is either reserved or
taken at edge k. It is reserved at edge k+1 when it is held at edge k and is
not granted at edge k. The pointer stays at the same index at edge k+1 when
its VOQ is urgent and not reserved at edge k, and moves to the next index
otherwise. It therefore still shows a VOQ at the first edge at which that
VOQ is reserved, and shows the next index one edge later. At most one VOQ of
each link and of each port is held at any edge, and a reserved VOQ always
waits.

At edge k, a VOQ that waits and is not reserved receives no start grant when
its link or its port is marked. Packets in progress continue. A link and a
port stay marked for one edge after the start grant of their reserved VOQ,
and for one edge after a VOQ is taken and granted at the same edge. If that
start grant was of a single-cell packet, neither of them is granted at that
edge.

A VOQ that waits at edge k, at or after R + 5, receives a start grant by
edge k + W when there is no stall (below) from edge k up to that grant,
where::

   W = (2 x AGE_LIMIT + 37) x 512 - AGE_LIMIT + 106 = 1,023 x AGE_LIMIT + 19,050

This is 307,536 edges at an ``AGE_LIMIT`` of 282. The 512 is the longest
packet that `Requests`_ allows, and the bound holds only for a fabric that
keeps that rule. The bound covers every VOQ, free or not, and the
six-start-edge bound above still holds for a free VOQ. W is a guarantee for
the worst case, in which every pass waits for two locks of 512 cells, and
not a service level. How often reservations are made in ordinary traffic has
been measured in one testbench run only (Solent-PB design plan, section
Allocator reservations (release 1.2)). A reservation can leave its link or
its port idle for up to 511 edges, and it has not been ruled out that one
reservation brings on others.

A stall is an edge e at which, by the grants sampled up to edge e-1, a link
i is locked to a port p, and VOQ (i, p) does not hold a cell at e. The fabric
makes one when it announces a cell of a packet in progress late, which
`Grants`_ allows. A stall on any link can delay every VOQ, so the bound
restarts after it. The rule to check is therefore that a VOQ that waits at
edge k, at or after R + 5, receives a start grant by edge max(k, s + 1) + W,
where s is the last stall from edge k up to that grant, and by edge k + W if
there is none. A fabric that announces every cell of a packet ahead of its
grant makes no stall. One that cuts through with gaps inside its packets can
stall so often that no bound is left.

A stall also costs more with reservations than in releases 1.0 and 1.1,
where it held only the stalled packet's link and port. Suppose (2, 0) stalls
in a packet while (0, 0) is reserved and waits for port 0. Link 0 is marked,
so (0, 1) to (0, 5) start no packet for as long as the stall lasts, even when
ports 1 to 5 are free. Once the pointer reaches an urgent VOQ of link 0 or
port 0 it stays there, so no VOQ anywhere is reserved until the stall ends.

Core reset ends every reservation. From the edge at which ``core_rst_n`` is
first sampled low up to edge R, these rules and the bound do not apply, and a
wait in progress at the reset ends there. At R every age is 0, no VOQ holds a
cell or is reserved, and nothing is marked. Requests are counted from R + 1,
so no VOQ holds a cell before R + 5.

Ready and re-announcement
~~~~~~~~~~~~~~~~~~~~~~~~~

``fab{i}_ready`` is low while the ``core_clk`` logic is in reset and rises
``READY_DELAY`` cycles after the core reset ends. The six ready outputs are
always equal. The delay lets every cell that was granted before the reset
arrive and be dropped. When the fabric sees
ready rise, it treats every cell it holds as unannounced and announces again
from the start of a packet. Whether it sends again or drops a packet that was
partly delivered before the reset is its own choice.

Framing
~~~~~~~

The top frames every delivered cell from its own grant record (port, start of
packet, end of packet), not from the fabric's sideband. For a grant sampled at
edge k the top expects a cell on that link at edge k + ``FAB_LATENCY``.

* If the cell is there and its sideband agrees, it is passed to port p.
* If ``fab{i}_valid`` is low at that edge, a cell is still passed to port p
  with ``enq_error`` set and with the record's port, start and end bits.
* If the sideband port, start or end bit disagrees with the record, the cell
  is passed to port p with ``enq_error`` set and the record's values in those
  bits.
* A cell that arrives with no grant due at that edge is dropped and counted in
  ``UNGRANTED{i}``, provided ``fab{i}_ready`` is high.

Every cell passed with ``enq_error`` is counted in ``FRAMING{p}``. A cell that
is one cycle late is seen as a missing cell followed by a cell without a
grant, or as a disagreeing cell if another grant is due at that edge. The
partition therefore always receives exactly the granted sequence, one packet
at a time, with correct start and end bits. The class, length, byte count and
drop precedence are taken from the fabric's sideband.

MAC egress
----------

A cell is sent in every cycle in which ``mac{p}_valid`` is high. There is no
handshake on each cell, and the MAC must take every cell it is given. Cells of
one frame may have gaps between them. Once a packet's start cell has been sent,
the packet is sent whole, up to its end cell, unless it is ended early by an
abort.

``mac{p}_ready`` throttles the port. Keep a skid count that is cleared at every
edge at which ``mac{p}_ready`` is high and is incremented at every edge at which
ready is low and ``mac{p}_valid`` is high. The count never exceeds
``MAC_SKID``. The MAC must therefore drop ready while it still has room for
``MAC_SKID`` cells. With ready held high, the port sends one cell every cycle
while an eligible queue with a nonzero ``QUANTUM`` is backlogged.

``mac{p}_pause[c]`` pauses PFC priority c. Queue q is paused while
``mac{p}_pause[c]`` is high for any priority c that ``CLASS_MAP`` maps to q. A
paused queue starts no new packet, and a packet that has already been picked is
sent whole. Because picks run ahead of the pins, start cells of a paused queue
can still appear after the pause is first sampled. Count the edges with ready
high from the edge at which the pause is first sampled up to, and not
including, the edge of the start cell. A start cell of a paused queue comes
within 24 such edges, or within 15 plus the cells of the packet picked just
before, if that is more. Other queues are not affected.

The cells carry the frame's FCS, which the CE rewrite makes wrong, so the MAC
must replace the FCS of every frame with ``mac{p}_side[22]`` set.
``mac{p}_side[23]`` marks an aborted frame. It is set only on a cell that also
has end of packet set, and the MAC must discard or poison the frame.

An abort cell is sent in two cases. On an uncorrectable link error the cell
being sent ends the packet (see `Link errors`_), and its data is valid. On a
core reset while a frame is open at the pins, one extra cell is sent, with
data and all sideband bits zero except the port, end of packet and abort.
Abort cells count toward the skid like any other cell.

After ``core_rst_n`` falls, a port may still send cells for up to 12 cycles
(see the bounds above). The last cell before ``mac{p}_valid`` stays low has end
of packet set, and it is an abort cell unless its frame ended normally.

Queues
------

Admission
~~~~~~~~~

A packet is admitted or refused whole when its start cell reaches the
partition. Let L be the length field plus one, q the queue that ``CLASS_MAP``
gives for its class, d its drop precedence, ``depth(q)`` the depth of q (see
`Depth and visibility`_), and ``free`` the lesser of ``FREE_CELLS`` and 1024
less the sum of ``depth`` over the port's queues, each with every cell of an
earlier admitted packet counted as taken. The packet is admitted only if all
of the following hold:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Condition
   * - start cell
     - ``enq_error`` is clear on the start cell
   * - length
     - L - 1 <= ``MAX_LENGTH``
   * - descriptor
     - ``FREE_DESC`` >= 1
   * - bank room
     - the free slots of the three banks other than the one with the most
       free slots are at least L
   * - dynamic threshold
     - ``depth(q)`` + L <= (``free`` << a) >> 4, with a from ``ADMIT{q}``
   * - cap
     - ``depth(q)`` + L <= the cap in ``ADMIT{q}``
   * - reserve
     - L <= ``free`` - ``RESERVE{d}``

A refused packet and a packet whose start cell has ``enq_error`` are dropped
whole and counted in ``DROPPED{q}``. The partition writes at most the admitted
L cells. If a later cell of an admitted packet has ``enq_error``, or the end
cell does not arrive as cell L, the packet is kept in its queue with its
discard bit set. It is then read and freed without being sent, and counted in
``DISCARDED``. Cells after the L-th are not written.

The bank term is not visible at the pins. It always passes when
L <= ``free`` - 256 and always fails when L > ``FREE_CELLS`` - ``FREE_CELLS``/4
(rounded up). Between the two, a testbench should accept either outcome.
Dequeue is not synchronized with admission, so ``free`` and ``depth(q)`` at the
decision may count up to 16 cells that have been read but not yet sent at the
pins. Treat a decision as undetermined when counting those cells either way
would change it.

Depth and visibility
~~~~~~~~~~~~~~~~~~~~

``depth(q)`` grows by L when a packet is admitted, however few cells it
writes, and falls by one for every cell read, so admission keeps the sum over
the port's queues within 1024. When a packet's reading ends early (discard with
fewer cells written, or an abort), the rest of its L cells is taken off at
once, so the depth returns to zero when the queue is empty. ``FREE_CELLS``
counts the slots free in the cell bitmaps, so it stays low by the orphaned
cells until they are returned.

A packet is visible to the scheduler only after all its cells and its
descriptor have been written, so its first cell never leaves before its last
cell has arrived. Packets of one queue leave in the order in which they were
admitted, and the cells of a packet leave in order.

The port holds at most 512 - ``NUM_CLASSES`` packets, because each queue keeps
one descriptor allocated as its next tail.

Scheduling
~~~~~~~~~~

Queues are served by deficit round robin in the order 0, 1, ...,
``NUM_CLASSES`` - 1 and around. A queue is eligible when it holds a visible
packet and is not paused. At the start of its turn an eligible queue whose
deficit is not positive adds ``QUANTUM{q}`` to it, and a queue that still has
credit from an earlier turn keeps it without adding. The queue then starts
packets while its deficit is positive and it stays eligible. Each packet's
length in cells is subtracted after its pick and before the queue's next pick
or the end of its turn is decided, so the deficit may go negative. The turn
then passes to the next eligible queue. Turns that end without a pick, because
the deficit is still not positive after the quantum, take no egress cycle, so
the port sends one cell every cycle while an eligible queue with a nonzero
``QUANTUM`` is backlogged.
The scheduler passes over queues that are not eligible, and they keep their
deficit, except that a queue found empty has a positive deficit set to zero.
A quantum of zero stops the queue once its deficit is spent. Discarded packets
are picked and charged like any other.

The scheduler picks at most one packet every second cycle. It runs ahead of
the cell reads by at most four picks that have not started and at most ten
cells, because the descriptor read and the marking decision lie between a pick
and its first cell read. A packet's pick therefore comes at most 15 cycles plus
the cells of the packet picked before it ahead of its start cell, not counting
edges at which ``mac{p}_ready`` is low. With
``QUANTUM`` values in the ratio of the wanted shares and every queue
backlogged, each queue's share of egress cells over a long window follows that
ratio. The exact interleaving depends on arrival times, so a testbench should
check the order within each queue exactly and the shares over a window.

ECN marking
-----------

Every packet carries the enqueue timestamp, which is ``ts_now`` (the top's
nanosecond counter divided by 16) in the cycle in which its start cell enters
the partition's input register. When its descriptor is read, the sojourn
s = ``ts_now`` - stamp, modulo 2^24, is formed in 16 ns units. A packet held
longer than 2^24 x 16 ns (268 ms) gets an aliased sojourn, which can only
happen while its queue is paused.

A packet is ECN-capable when its start cell holds an IPv4 header directly
after the Ethernet header or after exactly one 802.1Q tag, and its ECN field is
ECT(0) or ECT(1):

=========  =============  ===============  =====================================
Item       Untagged       One 802.1Q tag   Condition
=========  =============  ===============  =====================================
EtherType  bytes 12, 13   bytes 16, 17     0x0800 (with bytes 12, 13 = 0x8100 when tagged)
Version    byte 14 [7:4]  byte 18 [7:4]    4
ECN        byte 15 [1:0]  byte 19 [1:0]    01 or 10
Checksum   bytes 24, 25   bytes 28, 29     rewritten when marked
=========  =============  ===============  =====================================

The header length field is not checked. Every other packet, including one that
already carries CE, is never changed.

For queue q the marking probability P, in units of 2^-32, is zero when
s <= ``MARK_MIN{q}``, certain when s > ``MARK_MAX{q}``, and otherwise
min(``MARK_SLOPE{q}`` x (s - ``MARK_MIN{q}``), 2^32 - 1). Note that the
reset values give P = 0.75 just below ``MARK_MAX`` and a step to one above it.

The decision uses a 32-bit LFSR x, which is 1 after reset. One step is
x = (x >> 1) xor (0x80200003 if x[0] is 1, otherwise 0). The LFSR advances 32
steps once for every packet that is picked, whether it is then sent or
discarded, and the packet is marked when it is ECN-capable, ``PORT_CTRL[0]``
is set, and P > x (or s is above ``MARK_MAX{q}``), where x is the value after
those steps.

A marked packet gets ECN = 11 in its start cell, and its IPv4 header checksum
HC is updated incrementally as HC' = ~(~HC + ~m + m'), in 16-bit one's
complement arithmetic, where m is the 16-bit header word that holds the version
and header length byte and the type-of-service byte, and m' is the same word
with ECN = 11. Every cell of the packet has ``mac_side[22]`` set, and
``MARKED{q}`` counts it.

To check marking from the pins, let D be the cycles from the start cell at
the top's ``fab`` pins to the same cell at the ``mac`` pins, and R the edges in
that time at which ``mac{p}_ready`` is low. The sojourn in nanoseconds (16 s)
then lies between D - R - 48 - C and D + 16, where C is the cells of the
packet picked just before it at that port, a discarded one included. Treat a
packet whose range contains a threshold or a histogram bin boundary as
undetermined, and check the mark rate of the packets between the thresholds
against P with a statistical bound.

Link errors
-----------

Each cell link word is stored with a SEC-DED code. It is read once, when the
cell is read, so a single-bit error is corrected and counted in
``LINK_CORRECTED`` and the packet is not affected.

An uncorrectable error ends the packet at the cell being read. If the packet
is being sent, that cell goes out with end of packet and abort set, and the
packet is counted in ``ABORTED``. The read that would have used the bad pointer
is cancelled and frees nothing. ``LINK_FATAL`` counts the error, and
``ORPHANED`` counts the packet's cells that were written but not read. These
cells stay taken in ``FREE_CELLS`` until the port holds no packet, assembles
none and has no write pending. At that point all four cell bitmaps are
reloaded as free, and ``FREE_CELLS`` returns to 1024.

``ERR_INJECT`` arms an error on the next link word that the port writes, after
the register write is done. Bit 0 flips bit 0 of the stored code word, bit 1
flips bits 0 and 1, and bit 1 wins when both are set. The register clears when
the error is written. The last cell of a packet has no link word, so an error
is never injected there.

Telemetry
---------

Each port reports, for each queue, its depth (``DEPTH``), its watermark since
the last read (``WATERMARK``), and the packets marked (``MARKED``) and dropped
(``DROPPED``). A port also keeps a sojourn histogram of 16 bins (``HIST``). The
histogram counts every packet whose start cell is sent, by its sojourn.

``tel_depth{p}`` is the sum of ``depth(q)`` over the queues of port p. It is
updated every cycle and reaches the west pins after a fixed delay of at most 8
cycles, the same for every port. It is zero while the port holds no packet,
and admission keeps it within 1024 through ``free``.

``EGRESS_PKTS`` counts packets whose start cell is sent, aborted ones
included. It counts a packet at the edge at which its start cell is sent.
``MARKED{q}`` counts it one edge earlier, and ``HIST`` three edges after its
pick.

Root clock gates
----------------

Each partition is clocked through its own root gate. The gate is held open by
a counter that is reloaded by a grant to that port, by a register access to
it, by the partition's ``tel_busy``, during reset, and while ``GATE_FORCE[p]``
is set. The counter runs for a fixed hardware minimum plus ``GATE_TAIL``
cycles. Gating is not visible in the traffic. No cell or register access is
lost, whatever the tail. A register access to a closed partition opens the
gate and is performed two cycles after it opens, so only its acknowledge comes
later. ``GATE_OPEN`` shows the state of each gate, and a gate closes within
``GATE_TAIL`` + 32 cycles of the last event that held it open.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``. Hold them stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. ``reg_rdata`` is valid
   while ``reg_ack`` is high and is zero for a write.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may raise ``reg_req`` again from the
   next cycle.

The front end passes the request to the ``core_clk`` domain through
synchronizers, and every register, including those of the top, is read and
written in that domain. There is one access at a time.

The ``core_clk`` side holds a busy level from the capture of a request until
the handshake is idle again on its side, and this level is synchronized back
to ``reg_clk`` with the acknowledge. After ``reg_rst_n`` the front end accepts
no request until the synchronized acknowledge and busy have both been low for
three ``reg_clk`` cycles. The acknowledge of an access that was in flight when
the front end was reset can therefore never complete a new access. A request
that is high at that point, including one raised in the first cycle after
the reset ends, is taken as a new access.

A register access that is open when ``core_rst_n`` is asserted either was
acknowledged by the ``core_clk`` side before the reset took effect or is
performed after the core reset ends, on the reset state, and acknowledged
only after that. In the first case ``reg_ack`` can still rise while
``core_rst_n`` is low, at most 5 ``core_clk`` and 4 ``reg_clk`` cycles after
it falls, with the access's read data. The access is not performed again,
however long you hold ``reg_req`` high.

Addresses and types
~~~~~~~~~~~~~~~~~~~

``reg_addr[15:12]`` selects the target (0 the top, 1 to 6 ports 0 to 5),
``reg_addr[11:2]`` the 32-bit register, and ``reg_addr[1:0]`` is ignored. A
read of an address that holds no register returns zero, and a write to it is
acknowledged and has no effect. Targets 7 to 15 hold no register. Registers of
classes at or above ``NUM_CLASSES`` hold no register. Bits that no field
holds read as zero.

Access types: RW read and write, RO read only, RC read only and cleared by the
read. A write to an RO or RC register has no effect. Every counter is 32 bits
wide and saturates at all ones, and a saturated counter restarts from zero
when it is read.

Top registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=============  ================  ====  ==========  ===================================================
Offset         Name              Type  Reset       Function
=============  ================  ====  ==========  ===================================================
0x000          ``ID``            RO    0x50420001  block identifier and version
0x004          ``GATE_FORCE``    RW    0           [5:0] hold port p's root clock gate open
0x008          ``GATE_TAIL``     RW    16          [7:0] cycles a root gate stays open past the hardware minimum
0x00C          ``GATE_OPEN``     RO    --          [5:0] root gate p is open
0x010          ``TIME``          RO    0           [31:0] nanosecond counter
0x014          ``SCRATCH``       RW    0           [31:0] no function
0x020 + 4i     ``UNGRANTED{i}``  RC    0           cells on link i that arrived without a grant
0x040 + 4p     ``FRAMING{p}``    RC    0           cells passed to port p with ``enq_error``
=============  ================  ====  ==========  ===================================================

``TIME`` advances by one every ``core_clk`` cycle from zero after core reset,
so it counts nanoseconds at 1.0 GHz, and wraps at 2^32. ``GATE_OPEN`` follows
the gates and has no fixed value after reset.

Port registers (target 1 + p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset is ``rb_addr`` times four.

================  =====================  ====  ========  ===============================================
Offset            Name                   Type  Reset     Function
================  =====================  ====  ========  ===============================================
0x000             ``PORT_CTRL``          RW    1         [0] ECN marking enabled
0x004             ``CLASS_MAP``          RW    note 1    [3c+2:3c] queue for sideband class and PFC priority c
0x008             ``MAX_LENGTH``         RW    287       [8:0] longest admitted packet, in cells minus one
0x010 + 4d        ``RESERVE{d}``         RW    note 2    [10:0] free slots kept back from drop precedence d
0x020             ``ERR_INJECT``         RW    0         [0] flip one bit, [1] flip two bits of the next link word written; cleared when used
0x024             ``LINK_CORRECTED``     RC    0         single-bit link errors corrected
0x028             ``LINK_FATAL``         RC    0         uncorrectable link errors
0x02C             ``ORPHANED``           RC    0         cells left unread behind an uncorrectable link error
0x030             ``DISCARDED``          RC    0         packets read and freed without being sent
0x034             ``FREE_CELLS``         RO    1024      [10:0] free cell slots
0x038             ``FREE_DESC``          RO    note 5    [9:0] free descriptors
0x03C             ``EGRESS_PKTS``        RC    0         packets sent to the MAC
0x040             ``ABORTED``            RC    0         packets sent with abort
0x080 + 4b        ``HIST{b}``            RC    0         packets whose sojourn fell in bin b (note 3)
0x100 + 0x40 × c  ``QUANTUM{c}``         RW    8         [9:0] DRR quantum of queue c, in cells
0x104 + 0x40 × c  ``MARK_MIN{c}``        RW    0x0400    [23:0] sojourn below which no packet is marked, 16 ns units
0x108 + 0x40 × c  ``MARK_MAX{c}``        RW    0x1000    [23:0] sojourn above which every ECN-capable packet is marked
0x10C + 0x40 × c  ``MARK_SLOPE{c}``      RW    0x100000  [31:0] marking probability per 16 ns above ``MARK_MIN``, in units of 2^-32
0x110 + 0x40 × c  ``ADMIT{c}``           RW    note 4    [3:0] dynamic threshold exponent a, [26:16] cap in cells
0x114 + 0x40 × c  ``DEPTH{c}``           RO    0         [10:0] cells held by queue c
0x118 + 0x40 × c  ``WATERMARK{c}``       RC    0         [10:0] most cells held since the last read; restarts from the depth
0x11C + 0x40 × c  ``MARKED{c}``          RC    0         packets of queue c marked CE
0x120 + 0x40 × c  ``DROPPED{c}``         RC    0         packets of queue c refused or dropped whole
================  =====================  ====  ========  ===============================================

1. ``CLASS_MAP`` resets to class c on queue c modulo ``NUM_CLASSES``. A field
   that names a queue at or above ``NUM_CLASSES`` selects queue
   ``NUM_CLASSES`` - 1.
2. ``RESERVE0`` to ``RESERVE3`` reset to 0, 32, 64 and 128.
3. Sojourn s in 16 ns units: bin 0 holds s = 0, bin b holds 2^(b-1) <= s < 2^b
   for b from 1 to 14, and bin 15 holds s >= 2^14.
4. ``ADMIT`` resets to a = 4 and a cap of 1024. A packet of L cells for queue c
   is admitted only if depth(c) + L <= (free << a) >> 4 and depth(c) + L <= cap.
   The marking probability is min(``MARK_SLOPE`` x (s - ``MARK_MIN``), 2^32 - 1)
   between the thresholds, zero at or below ``MARK_MIN`` and one above ``MARK_MAX``.
5. ``FREE_DESC`` resets to 512 - ``NUM_CLASSES`` (508 at four classes).

A change to ``CLASS_MAP``, ``MAX_LENGTH``, ``RESERVE``, ``ADMIT``, ``QUANTUM``
or the marking registers applies to decisions made after the write, and packets
already queued stay in their queues.

Collisions
~~~~~~~~~~

Where two requests meet on one register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - read of an RC counter and an increment in one cycle
     - the read returns the value before that cycle, and the counter is left
       at that cycle's count, so no event is lost
   * - read of ``WATERMARK`` and a new maximum in one cycle
     - the read returns the value before, and the watermark restarts from
       that cycle's depth
   * - read of ``DEPTH``, ``FREE_CELLS`` or ``FREE_DESC`` during traffic
     - the value of the cycle in which the read is performed
   * - write of ``ERR_INJECT`` and the use of an armed error in one cycle
     - the armed error is used and the written value is armed next
   * - ``core_rst_n`` during a register access
     - performed once after the reset on the reset state, unless the
       ``core_clk`` side acknowledged it before the reset took effect. Such
       an access returns its data and is not performed again
   * - ``reg_rst_n`` during a register access
     - an access already handed to ``core_clk`` completes there, whole, and
       its data is lost. A read of an RC register still clears it
   * - register access to a port whose root gate is closed
     - the gate opens, the access is performed two cycles later, with the
       same result as on an open gate
   * - grant and lock release on one link or port
     - the end-of-packet grant releases the lock, and a new packet may be
       granted in the next cycle
   * - request in the cycle ``fab{i}_ready`` rises
     - not counted
   * - request and grant of one VOQ in one cycle
     - the grant is of an earlier announced cell, and the request is counted
   * - cell on a link while ``fab{i}_ready`` is low
     - dropped, not counted
   * - ``mac{p}_pause`` rising mid-packet
     - the packet is sent whole, and the queue starts no further packet
   * - ``mac{p}_ready`` low during the abort cell on core reset
     - the abort cell is sent and counts toward ``MAC_SKID``
   * - two grants of one cycle to different ports
     - independent. The order among competing VOQs is free within the bound
       in Fairness

Port timing
-----------

Port delays are counted from the mean clock arrival at the block's port
registers, which is how sign-off timing measures them. The neighbours must be
clocked from the chip's clock tree with the same latency as the port
registers of their clock: the fabric VOQs, the MACs and ingress admission on
``core_clk``, and the register master on ``reg_clk``. Solent-PB integration,
section Clocks and their latency, gives both latencies at each corner. Inputs
have a minimum delay of 0 ps from that arrival, so a neighbour's output must
not change before the clock reaches the block's port registers. Outputs change no earlier than that arrival plus the registers'
clock-to-output delay.

==================================  ========  ==============================================
Interface                           Clock     Port delay (outside the block)
==================================  ========  ==============================================
``fab{i}_`` inputs                  core_clk  450 ps input delay
``fab{i}_gnt``, ``fab{i}_ready``    core_clk  450 ps output delay
``mac{p}_`` outputs                 core_clk  400 ps output delay
``mac{p}_ready``, ``mac{p}_pause``  core_clk  400 ps input delay
``tel_depth{p}``                    core_clk  500 ps output delay
``reg_`` inputs and outputs         reg_clk   2.5 ns
``scan_`` ports (scan shift)        both      2.5 ns of the 10 ns shift cycle
==================================  ========  ==============================================

Every functional input is captured in a flop at the pin, and every functional
output leaves from a flop.

Port partition
--------------

=====================  ====  ===================================================
Port                   Dir   Function
=====================  ====  ===================================================
``core_clk``           in    gated core clock of this partition
``core_rst_n``         in    synchronous reset, low-active, from the top
``enq_valid``          in    a cell of the granted sequence
``enq_error``          in    that cell is missing or does not match its grant
``enq_data[255:0]``    in    cell data
``enq_side[23:0]``     in    sideband; port, start and end bits from the grant record
``mac_valid``          out   egress cell valid
``mac_data[255:0]``    out   egress cell data
``mac_side[23:0]``     out   egress sideband
``mac_ready``          in    MAC ready
``mac_pause[7:0]``     in    PFC pause by priority
``rb_valid``           in    register request, one cycle
``rb_write``           in    1 write, 0 read
``rb_addr[9:0]``       in    32-bit register index
``rb_wdata[31:0]``     in    write data
``rb_rvalid``          out   response, one cycle, ``RB_LATENCY`` after ``rb_valid``
``rb_rdata[31:0]``     out   read data with ``rb_rvalid`` (zero for a write)
``ts_now[23:0]``       in    bits 27 to 4 of the top's nanosecond counter
``tel_depth[10:0]``    out   cells held by the port
``tel_busy``           out   the partition holds or moves a cell or register access
``scan_en``            in    scan shift enable
``scan_in[3:0]``       in    scan chain inputs
``scan_out[3:0]``      out   scan chain outputs
=====================  ====  ===================================================

The partition's ``mac_`` ports are wired straight to the top's ``mac{p}_``
ports, and its queue behaviour is the one given above.

``enq_`` cells follow the top's framing. At most one cell arrives per cycle,
packets arrive one at a time with correct start and end bits, and the first
cell after reset is a start cell. Cells of a packet may have gaps.

``rb_valid`` is high for one cycle with ``rb_write``, ``rb_addr`` and
``rb_wdata``. Exactly ``RB_LATENCY`` cycles later ``rb_rvalid`` is high for one
cycle, for a read and for a write, with the read data on ``rb_rdata``. In edge
terms, ``rb_valid`` sampled at edge k gives ``rb_rvalid`` at edge
k + ``RB_LATENCY``. The top never sends a new ``rb_valid`` before the previous
``rb_rvalid``, and never sends one while the partition is in reset or its gate
is closed. A read
returns the state before the cycle in which ``rb_valid`` is sampled, and a
write takes effect from the next cycle.

``ts_now`` advances by one every 16 cycles and reaches every partition with
the same delay. ``tel_depth`` is updated every cycle. ``tel_busy`` is high
while the partition holds a packet, assembles one, has a cell in its egress
pipeline, a link write pending, a descriptor write held, a register access in
progress or a bitmap reload due, and in the cycle after ``mac_valid`` last
fell. The partition's clock can stop after an edge at which ``tel_busy`` is
low and ``enq_valid`` and ``rb_valid`` are low, and input may come from the
first edge after it runs again.

Scan
----

In scan shift ``scan_en`` is high and both clocks run at 100 MHz. Every flop is
a scan flop. Top chains 0 to 3 run through the top's own ``core_clk`` flops and
then through chain k of partitions 0 to 5 in order. Chain 4 holds the
``reg_clk`` flops alone, so no chain crosses a clock domain. Every root and
local clock gate is open while ``scan_en`` is high. Keep ``scan_en`` low in
functional mode. The chain lengths are given in the run records.
