Solent-PB design plan
=====================

Solent-PB is the shallow egress buffer for six 200GbE ports of a 48-port
switch. Cells of 256 bits come from the ingress VOQs on six fabric links, pass
a 6x6 allocator and a crossbar in the top logic, and are stored in one port
partition ``pb_port`` for each egress port. A partition keeps up to eight class
queues of whole packets in four banks of single-port SRAM, schedules them by
deficit round robin, sets ECN CE on packets that waited too long, and sends
them to its MAC. The block runs at 1.0 GHz on ASAP7 and is signed off at SS,
0.63 V, 100 C with 5% OCV, with hold also at FF.

What is seen at the pins and registers is specified in the document Solent-PB
interface, and this plan gives the design that meets it.

Data flow
---------

A cell takes this path through the block:

1. The fabric announces every cell of VOQ (i, p) with a request token on
   ``fab{i}_req[p]``. The allocator counts the tokens, grants announced cells
   and locks link i to port p for a whole packet.
2. The granted cell arrives ``FAB_LATENCY`` cycles after its grant. It is
   captured in the pin registers of link i, crosses the strip to the centre and
   back, and is selected by the multiplexer above partition p from the delayed
   grant record. The top frames it from that record and flags a missing or
   disagreeing cell with ``enq_error``.
3. In the partition, admission accepts or refuses the packet at its start
   cell. Each cell is written to a bank that the dequeue does not read in that
   cycle, and the link to it is written into the previous cell's link RAM. At
   the end of the packet its descriptor is appended to its class queue.
4. The scheduler picks a class by deficit round robin and reads the head
   descriptor. The head cell and the following cells are read one per cycle by
   following the links. The sojourn time decides the ECN mark, the head cell
   is rewritten when marked, and the cells leave on ``mac_``.
5. Read cells and the descriptor return to the free lists.

Throughput is one cell in and one cell out per port per cycle, which allows a
new packet every two cycles for each port.

Top logic
---------

The top logic sits in a strip above the partitions. The register port, the
reset synchronizers and the telemetry output registers are at the west end,
the allocator and timestamp counter at the centre, and the units of each link
and port above its partition, with the partition's root clock gate and its
counter next to the partition's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Unit
     - Function and pipeline
   * - ``fab_in`` (x6)
     - Pin registers for the requests, the cell and its sideband, under each
       link's pins.
   * - ``alloc``
     - Token counts and 8-entry end-of-packet FIFOs for the 36 VOQs, a 6x6
       wavefront allocator with rotating priority, packet locks and the grant
       record. Requests take one cycle to the centre, allocation one, and the
       grants one back to the pin registers. The record is delayed to match
       ``FAB_LATENCY`` and the crossbar. The priority diagonal moves only in
       cycles that start a packet, because with 2-cell packets new matches
       form every second cycle, and a diagonal that moved every cycle led
       with only three of its six positions and starved 18 VOQs.
   * - ``xbar``
     - Each link register drives the strip to a register near the centre, so
       that no cycle covers more than about 560 um. From there a 6:1
       multiplexer above each partition, selected by the delayed grant record,
       feeds the register that drives the partition's ``enq_`` pins. The top
       writes the port, start and end bits from the record and sets
       ``enq_error``.
   * - ``tstamp``
     - 32-bit counter advancing every cycle, with two register stages (the
       centre, then one in each half of the strip) of equal delay to every
       partition's ``ts_now``.
   * - ``clkgate``
     - Six root gates, one for each partition, at the clock spine's taps
       above the partitions, and a hold-open counter beside each.
   * - ``regif``
     - The ``reg_clk`` front end, the four-phase crossing into ``core_clk``,
       the top's registers and the ``rb_`` bus, pipelined along the strip to
       the partitions.
   * - ``telem_out``
     - Per-port depth from each partition, pipelined to the west pins with
       the same delay for every port.
   * - ``rst``
     - Reset synchronizers for both domains and the reset distribution
       registers.

Allocator
~~~~~~~~~

Requests are counted only if ``fab{i}_ready`` was high at the pins in the
previous cycle, so a request sent in the cycle that ready rises is neither
counted nor lost. The fabric starts its re-announcement in the first cycle
after it saw ready high. Ready stays low for ``READY_DELAY`` (16) cycles after
core reset ends. This covers the longest grant-to-cell time (the grant's pin
stage, ``FAB_LATENCY`` and the cell's pin stage) with margin, so every cell that
was granted before the reset has arrived and been dropped.

The allocator releases a lock with the grant of the announced end of packet,
and the freed link and port take part in the next cycle's allocation. A new
packet can therefore follow on the same link without a gap, which the
throughput of 2-cell packets needs.

Allocator reservations (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The match of releases 1.0 and 1.1 is maximal, and a VOQ whose link and port
are locked in turn by other packets is never free, so nothing bounds its wait.
Release 1.2 bounds the wait of every VOQ that holds a cell. A VOQ that has
been passed over too often reserves its link and its port, and the other VOQs
of that link and port start no packet until it is granted. The logic is a
unit of its own (``pbt_reserve``) beside the allocator. Release 1.2 added it
by a functional ECO on the routed kit-update top (section `Allocator ECO`_).
From release 1.3 it is part of the RTL and is laid out by the top's flow.

The unit adds the registers below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Content
   * - ``age[k]``
     - 36 x ``AGE_BITS``
     - passes of VOQ k since its last start grant, saturating at
       ``AGE_LIMIT``, with ``AGE_BITS`` = clog2(``AGE_LIMIT`` + 1), 9 bits at
       282
   * - ``reserved``
     - 36
     - VOQs that hold a reservation, at most one for each link and port
   * - ``reserved_link``, ``reserved_port``
     - 6 + 6
     - row and column ORs of ``held`` (below), so they show a reservation
       for one cycle after its VOQ's start grant
   * - ``blocked``
     - 36
     - a copy of ``reserved_link[i] | reserved_port[p]`` for each VOQ, so
       that its mask is one gate from a register beside the wavefront
   * - ``pointer``
     - 6
     - the VOQ visited in this cycle, index 6i + p

Every input of the unit is a register (the grant record, ``available``,
``lock``, and its own registers) except this cycle's grant, ``next_grant``,
which comes late out of the wavefront and enters only the last gate of
``next_reserved``.

Ages
^^^^

VOQ k = (i, p) waits in a cycle when it holds a cell and is outside a lock
(``waiting = available & ~lock``). It is passed over in a cycle when the
grant record (``grant``, ``link_sop`` and ``port_sop``, registered one cycle
after the grant) shows a start grant to another VOQ on link i or on port p,
and k waits in that cycle. Its age counts such cycles, so one count can
stand for two start grants, one on its link and one on its port. The record
shows k's own start grant when ``grant[k]`` and ``link_sop[i]`` are both set,
because a link grants one VOQ a cycle, and the age is cleared at the end of
that cycle. The age saturates at ``AGE_LIMIT``, and a VOQ whose age equals
``AGE_LIMIT`` is urgent. Counting passes rather than cycles keeps the counter
to a few bits and makes it independent of packet length, and reading the
record keeps the count out of the allocation loop.

Reservations make the match non-maximal for a while, since a reserved link or
port stays idle until its partner is free as well. They must therefore not
fire in ordinary traffic. ``AGE_LIMIT`` is twice the largest pass count that
the run ``+test=workload`` measures with every VOQ backlogged, in its 2-cell
and its mixed-length phase. The bench run of 2026-12-22 gave 141 passes in
the mixed-length phase (``FIGURE alloc_max_pass_count 141``), so the
parameter ``AGE_LIMIT`` of ``pbt_alloc`` is 282, and ``pbt_alloc`` passes it
to ``pbt_reserve``. It is not taken from the starvation phase of
``+test=voq_tokens``, because that phase is the case that reservations exist
for and they must fire in it.

The first part of that phase, 23-cell packets on link 0 and 21-cell packets
to port 0 in turn, brings its target (0, 0) to 258 passes at most, below 282,
and makes no reservation. Its pattern repeats, so a longer window gains
nothing: over a trial window of 300,000 cycles the longest wait stayed at
2,901 cycles from cycle 11,290 on. The phase therefore has a second part of
20,000 cycles with equal 8-cell blockers on link 0 and port 0, the port's four
cycles behind, which starve (0, 0) for good without reservations (as they did
on the allocator of release 1.1). With reservations, (0, 0) is
reserved once and then served in turn (489 packets in the phase), with a
longest wait of 1,163 cycles in the second part and 2,901 in the first, both
within W (``+test=voq_tokens`` of 2026-12-22). The phase fails unless (0, 0)
is reserved at least once, and the limit stays tied to ordinary traffic.

Ordinary traffic has been measured in that one ``+test=workload`` run alone.
Other seeds, longer runs and incast or hotspot patterns (several links to one
port) were not measured, so how often reservations fire in ordinary traffic
is not known beyond it. One reservation can idle its link or its port for up
to L - 1 cycles (below) while the masked VOQs of that link or port are passed
over by the starts on their other ports or links. With 2-cell packets that
can be about L / 2 passes, almost ``AGE_LIMIT``, so a masked VOQ can become
urgent and cause the next reservation. Whether this builds into a cascade has
not been ruled out, and this is an open point.

Pointer and reservations
^^^^^^^^^^^^^^^^^^^^^^^^

The pointer visits one VOQ a cycle, from index 0 to 35 and round again. It
stops at an urgent VOQ that is not reserved::

   pointer_hold = |(urgent & ~reserved & onehot(pointer))

It therefore stays at an urgent VOQ through the first cycle in which the
reservation register shows that VOQ, and is at the next index in the cycle
after it. It also leaves once the VOQ's age is cleared by its own start
grant. It does not wait for a reserved VOQ to be granted, and it reads no
grant of the current cycle. A pointer that moved on from an
urgent VOQ that cannot be reserved yet could pass it over forever. With VOQ
(0, 0) urgent and (1, 0), (2, 0) and (3, 0) urgent with long packets, the
reservation of port 0 can pass from one of them to the next so that port 0
is reserved in every cycle in which the pointer comes to (0, 0).

The VOQ at the pointer is taken (``reserve_set``) in a cycle in which all of
these hold, each of them from registers:

* it is urgent;
* it waits;
* the grant record does not show its start grant;
* neither ``reserved_link`` of its link nor ``reserved_port`` of its port is
  set.

The third condition keeps a VOQ that was served in the last cycle from
being taken on an age that is cleared only at the end of this cycle. Since
the pointer holds at a VOQ that it takes, reservations are made at most one
in a cycle and at least two cycles apart.

This cycle's grant enters only the last gate::

   held          = (reserved | reserve_set) & waiting
   next_reserved = held & ~next_grant

A reservation therefore ends at the end of the cycle in which its VOQ is
granted, and a VOQ taken in the cycle of its own start grant is never
reserved. It would also end in a cycle in which the VOQ does not wait, but
a VOQ keeps its cells until it is granted and enters a lock only by its own
start grant, so only the grant ends it in practice. An assertion in the RTL
checks in every cycle that a reserved VOQ holds a cell and is outside a
lock.

``reserved_link`` and ``reserved_port`` are the registered row and column
ORs of ``held``, not of ``next_reserved``, so they need no late input. They
show a reservation for one cycle after its VOQ is start-granted. After a
packet of two or more cells the VOQ is inside its lock in that cycle, and
its link and port are locked anyway. After a single-cell packet its link and port stay idle for that cycle, and
the VOQ itself, if it holds another cell, is masked too. A VOQ taken and
granted in the same cycle masks its link and port in the same way for one
cycle. Because the ORs cover every reservation, a VOQ is taken only when no
VOQ of its link or port was held in the previous cycle, and at most one VOQ of each link and each
port is held or reserved in any cycle.

Mask
^^^^

While link i or port p is marked in ``reserved_link`` or ``reserved_port``,
every VOQ of that link or port that is outside a lock and not itself
reserved is not eligible::

   mask_ok[k]  = reserved[k] | lock[k] | ~(reserved_link[i] | reserved_port[p])
   eligible[k] = available[k] & lock_ok[k] & mask_ok[k]

The OR of the two marks is kept for each VOQ in ``blocked``, so ``mask_ok``
comes from registers only. It enters the loop from ``lock_ok`` to the
wavefront as one more input of the AND that forms ``eligible``, and the
allocation loop must still close in one cycle at SS. Packets in progress
are never held back. When the packets that hold link i and port p end, a
reserved (i, p) is the only eligible VOQ of its row and column, and the
maximal match grants it in that cycle.

Reset, scan and clock
^^^^^^^^^^^^^^^^^^^^^

Ages, reservations with their ORs, and the pointer reset with core reset, so
a reset in the middle of a reservation leaves no reservation and no mask
behind. After reset the pointer starts at (0, 0) and moves one step a cycle,
since no VOQ holds a cell before ``fab{i}_ready`` rises.

What the allocator does in cycle c is seen at the pins at edge c + 3, one
cycle for the requests to reach the centre, one to allocate and one for the
grants to return to the pin registers. With this offset the rules of this
section are those that Solent-PB interface, section Reservations (release
1.2), states on the pins. ``fab{i}_ready`` is first sampled high
``READY_DELAY`` + 1 edges after the allocator's first cycle out of reset, so
the pointer is then at index ``READY_DELAY`` - 2 (14).

The new flops are scan flops on the top's chains, and the scan shift check
must pass with the new chain lengths. The allocator stays on the ungated top
clock.

Bound on the wait
^^^^^^^^^^^^^^^^^

The bound below is derived for any maximal match, so the rotation of the
first diagonal is not used. It uses these symbols:

* A is ``AGE_LIMIT``;
* L is the longest lock in cells, 512;
* N is the number of VOQs, 36.

L comes from the fabric. The allocator ends a lock only with the grant of the
cell announced with end of packet, so a lock is as long as the fabric
announces it. Solent-PB interface, section Requests, requires at most 512
cells from a start-of-packet announcement to its end announcement, which the
sideband's length field also allows, and the bound holds only under that
rule. ``MAX_LENGTH`` does not shorten a lock, because a packet that a
partition refuses is still granted whole. The allocator does not enforce the
rule. A longer
packet holds its lock for its whole length, and a lost end-of-packet bit
holds it until core reset.

The derivation also assumes that every packet in progress is granted one
cell every cycle, which holds while its VOQ holds a cell at every edge. An
edge at which a packet in progress has no cell is a stall, as defined in
Solent-PB interface, section Reservations (release 1.2). After a stall the
ages, the pointer and the reservations can be in any state, and the
derivation below bounds the wait from any such state, so the bound restarts
after the last stall, as that section states.

A stall also idles more than its own link and port. A reservation that waits
for the stalled packet keeps the other link or port of its VOQ idle, and the
pointer, once stopped at an urgent VOQ that this reservation marks, makes no
reservation anywhere until the stall ends. Dropping a reservation that is
still not granted L + 2 cycles after it was taken, with its age left at
``AGE_LIMIT``, would limit this, and it never fires without a stall (fact
2). It is not implemented.

Five facts follow from the rules of this section when there is no stall:

#. A packet started in cycle s is granted in cycles s to s + L - 1, and its
   link and port are free from cycle s + L.
#. A reservation taken in cycle c ends with its VOQ's start grant g by cycle
   c + L, and its link and port are marked from c + 1 to g + 1. From c + 1
   only packets started by cycle c hold them, and these end by c + L - 1. By
   cycle c + L its VOQ is the only eligible VOQ of its row and column and is
   granted.
#. Reservations are taken only at the pointer, one at most in a cycle, and
   the pointer leaves a VOQ two cycles after taking it at the earliest. Every
   reservation that is held when the pointer reaches a VOQ in cycle a was
   taken by cycle a - 2, so its link and port are clear by cycle a + L.
#. In a cycle in which VOQ k = (i, p) waits, and link i and port p are
   neither locked nor marked, the maximal match start-grants k or another
   VOQ of link i or port p. The second case is a pass.
#. The pointer stays at a VOQ for at most L + 3 cycles. It stays one cycle at
   a VOQ that is not urgent or is already reserved. At an urgent VOQ it
   waits until the marks on that VOQ's link and port clear, at most L
   cycles (fact 3), and takes it in that cycle. If the VOQ is not granted in
   that cycle, the pointer moves on one cycle later. If it is start-granted
   as it is taken, it stays urgent for one more cycle, because its age is
   cleared from the record, and the pointer moves on two cycles later.

The wait of k, from the first cycle in which it holds a cell outside a lock
to its start grant, then has four parts.

#. Passes. After a pass, any new packet on link i or port p is another pass,
   so the locks that block k end within L - 1 cycles (fact 1). A reservation
   of another VOQ taken while k is eligible comes with a pass or with k's
   grant in the same cycle (fact 4). A reservation taken while k is blocked
   ends with the start grant of a VOQ that shares link i or port p, which is
   a pass, within L more cycles (fact 2). Its mark lasts one cycle beyond
   that pass, which is within the L - 1 cycles that the locks started by
   that pass may take in any case (L is at least 2). Passes therefore come
   at most 2L - 1 cycles apart, and so does the first. The age reaches A
   after A counted cycles, and k is urgent two cycles after the last of
   them, because the age is taken from the record. This part lasts at most
   A(2L - 1) + 1 cycles.
#. The pointer's round. The pointer visits at most N - 1 other VOQs before k,
   each for at most L + 3 cycles (fact 5). It cannot pass k once k is
   urgent. This part lasts at most (N - 1)(L + 3) cycles.
#. Its own stop. The marks on link i and port p clear within L cycles of
   the pointer's arrival (fact 3), and k is taken in that cycle. This part
   lasts at most L cycles.
#. The packets in progress. From the cycle in which k is taken, at most one
   more packet starts on link i and one on port p, in that very cycle. These
   and the packets already in progress end within L cycles, and k is granted
   (fact 2).

Together, the wait W in cycles is::

   W <= A(2L - 1) + 1 + (N - 1)(L + 3) + L + L
      = (2A + N + 1)L - A + 3N - 2

With N = 36 and L = 512 this is W <= 1,023A + 19,050 cycles. At the
``AGE_LIMIT`` of 282 it gives 307,536 cycles, or 307.5 us at 1.0 GHz.

Counted in start grants of other VOQs on link i or port p, the passes of k
are bounded as follows. Until k is urgent there are at most 2A + 2 of them:
two in each of the A counted cycles and two in the cycle that the record
adds. While the pointer comes round and waits at k, only the cycles bound
them, at most two a cycle, because other VOQs of link i and port p can still
start packets. Once k is taken, at most one more packet starts on each, in
that cycle, and none after it.

The bound is large. Every pass may wait for two full-length locks, and every
VOQ ahead of the pointer may wait for a full-length lock before it is taken.
These are the worst cases of the argument, so W is a guarantee for the worst
case and not a service level. It is about 100 times the longest wait that
the starvation phase measured on release 1.0 (Solent-PB interface, section
Fairness). The reservation model (section `Protocol
models`_) checks this bound cycle by cycle at its own size.

Register front end
~~~~~~~~~~~~~~~~~~

The front end captures a request on ``reg_clk`` and passes a request level to
``core_clk`` through a synchronizer. The ``core_clk`` side captures the address
and data, performs the access, and returns an acknowledge level. It also
exports a busy level from the capture of a request until its side of the
handshake is idle again, and this level is synchronized back to ``reg_clk``
beside the acknowledge. After ``reg_rst_n`` the front end accepts no request
until the synchronized acknowledge and busy have both been low for three
``reg_clk`` cycles. Without the busy level, an acknowledge still on its way
from an access that was in flight at the reset could complete a new access
with the old data.

The ``core_clk`` side does nothing while core reset is asserted, so a request
waits in the front end and is performed after the reset on the reset state.

Port partition
--------------

A partition holds four units: enqueue (``enq``), the scheduler (``sched``),
dequeue (``deq``) and telemetry with the registers (``telem``). The ``mac_``
pins are on the south edge and all other pins on the north edge.

Enqueue
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - E0
     - input register, enqueue timestamp from ``ts_now``
   * - E1
     - admission at the start cell, IPv4 and ECN parse of the head cell,
       bank choice among the banks not read in the next cycle, next free
       index from the bank's bitmap
   * - E2
     - cell write (two macros of the bank), link write of the previous cell,
       bitmap update
   * - E3
     - at the end of the packet, descriptor write into the class's tail
       descriptor, with a new descriptor as its next and as the new tail

Admission uses the rules of Solent-PB interface, section Queues. The bank rule
keeps the packet within the free slots outside the fullest bank, so a bank that
is not being read always has room, whatever the dequeue reads. At most the
admitted length is written. An error on a later cell, or a length that
disagrees with the end of packet, sets the descriptor's discard bit.

The link of the previous cell is written to its bank's link RAM in the same
cycle as the cell. When the dequeue reads that link RAM in that cycle, the
write waits in a one-entry pending register that the dequeue's link read
bypasses. The pending entry never targets the bank of the next link write,
because the cell written in that cycle went to a bank other than the one read,
and the next link write goes to that cell's bank. One entry is therefore
enough. A descriptor write that meets a descriptor read in the same macro waits
one cycle in a holding register. The read needs no bypass of it: a packet
becomes visible to the scheduler one cycle after its descriptor write, and
picks are at least two cycles apart, so the holding register has always
drained before its address can be read. An assertion in the RTL checks this.
A packet becomes visible to the scheduler only when all its writes are done.

Scheduler and dequeue
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - D0
     - pick of an eligible class by deficit round robin
   * - D1
     - front descriptor of the picked class to the read register, length
       charged to the deficit, read of the class's next descriptor
   * - D2
     - descriptor to the dequeue and the mark, sojourn from the stored
       timestamp
   * - D3 to D6
     - mark threshold compare, product stages and LFSR compare, with the
       descriptor carried alongside
   * - D7
     - prefetch entry, head cell read and link read
   * - D8
     - read multiplexer
   * - D9
     - first rewrite cycle (ECN bits, checksum sum)
   * - D10
     - second rewrite cycle (checksum fold and insert)
   * - D11
     - output register to the ``mac_`` pins

Pick to first cell at the pins takes 11 cycles (D1 to D11) at an idle port
against a limit of 12, and the mark decision is ready for the first rewrite cycle. Its stages are
fixed in the RTL from the start. The scheduler picks at most every second
cycle, which the descriptor loop allows, and runs at most four picks and ten
cells ahead of the cell reads. This bounds the pause latency and the age of
the sojourn, as Solent-PB interface states them.

Each class keeps the descriptor of its head packet in a front register. The
descriptor is read from the RAM when the packet before it is picked, or is
written straight to the front register when it arrives at a class whose front
and RAM list are empty. A pick therefore takes its descriptor without a RAM
read, and the packet's full length is charged to the deficit in the next
cycle, before the class can be picked again or its turn can end. The deficit
can go negative.

When the class in turn cannot go on, the scheduler runs the following turns
in one cycle, up to the first eligible class that can start a packet once its
quantum is added, and every class passed on the way adds its quantum. When no
class can start, every eligible class adds its quantum and the search is
repeated in the next cycle. Turns without a pick therefore cost no pick slot,
and a backlogged port keeps its one cell per cycle at any ``QUANTUM``.

Cells after the head follow the links, one per cycle. ``mac_ready`` is
registered at the pin and stalls the read stage. Up to about 8 cells are past
that stage when the stall takes effect, which keeps the skid within
``MAC_SKID`` (12). The output stage keeps a frame-open flag. In the first cycle
of core reset it loads a cell with end of packet and abort when the flag is
set, and it is cleared from the next cycle.

An uncorrectable link error ends the packet at the current cell with end of
packet and abort set, cancels the read that used the bad pointer and its
freeing, and counts the orphaned cells. The link word of a packet's last cell
is never written, so it is never checked. Whenever no class holds a packet,
none is being assembled and no link write is pending, the four cell bitmaps
are reloaded as free, which returns orphaned cells.

Loops and latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Path
     - Cycles
     - What must fit
   * - link loop
     - 1
     - link RAM output, SEC-DED correction, pending-write bypass,
       packet-boundary select, bank decode, read and write address select,
       address and enables of 12 RAMs. About 825 ps at SS (estimate), the
       longest path in the design. If placed timing needs it, the raw link
       drives the next read, and a corrected error cancels that read and
       reissues it one cycle later.
   * - write bank choice
     - 1
     - the choices for each possible read bank are precomputed, and the read
       bank from the link loop only selects among them
   * - descriptor loop
     - 2
     - descriptor RAM output to the class head and the next same-class read
       address
   * - crossbar
     - 2
     - link register to the centre register, then to the multiplexer and
       register above the partition
   * - pick to first cell at ``mac_``
     - at most 12
     - D1 to D11 above, 11 at an idle port
   * - CE and checksum rewrite
     - at most 2
     - D9 and D10

Telemetry
~~~~~~~~~

The telemetry unit keeps the per-class depth, watermark, marked and dropped
counts, the 16-bin sojourn histogram and the port counters, and drives
``tel_depth`` and ``tel_busy``. ``tel_busy`` is high while the partition holds
or assembles a packet, from the input register through the cycle after
``mac_valid`` last fell, and it includes the pending link write, the
descriptor holding register, a pending bitmap reload and a register access in
progress. With fewer than eight classes, ``CLASS_MAP`` maps the eight sideband
classes and PFC priorities onto the queues, so every pin stays in use.

Memories
--------

Every SRAM, clock gate and synchronizer is instantiated through a wrapper of
its own.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Memory
     - Macros
     - Organisation
   * - cell data
     - 8 x ``fakeram_256x128``
     - 4 banks of 256 cells (1,024 cells). Each bank is two macros, for the
       low and high 128 bits.
   * - cell links
     - 4 x ``fakeram7_256x32``
     - link RAM b holds the link of every cell in bank b, which is the next
       cell's address (2-bit bank, 8-bit index) under SEC-DED
   * - descriptors
     - 2 x ``fakeram_256x64``
     - 512 descriptors, 256 in each macro

The link code is an extended Hamming code over the 10 address bits, with four
check bits and an overall parity bit, which corrects one bit and detects two
in the 15-bit code word. The other 17 bits of the word are written as zero and
are not checked.

A descriptor holds 62 of its 64 bits:

=========================  ====
Field                      Bits
=========================  ====
next descriptor            9
head cell                  10
length in cells            9
bytes in the last cell     5
enqueue timestamp          24
ECN-capable                1
VLAN tag present           1
drop precedence            2
discard                    1
=========================  ====

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``core_clk`` enters at the centre of the north edge and runs along one
balanced spine for the whole strip. The spine drops to the middle of the strip
and splits east and west to the clock pins of partitions 1 and 4, then
branches to a tap above each partition's clock pin. Every outer tap is 669 um
of wire from the entry, and the two middle branches are padded to match. The
spine is built of BUFx16f buffers on double-width M6 and M7, with no stage
longer than 300 um. At SS a stage takes about 39 ps per 100 um of
double-width wire.

Each partition's root gate stands at its tap, just above the partition's clock
pin, and drives the pin directly. The top's boundary registers for partition
p (the crossbar's last register and the ``ts_now``, ``rb_`` and ``tel_``
stages) hang below p's root gate through a buffer of their own, so they share
the route down to the gate's output with the partition's flops. The gate's
counter sits beside it in the partition's boundary band, clocked from the tap
ahead of the gate. The other top registers hang in small groups on the nearest
tap, and the local gates of the datapath on their own feeds from it. Each
local gate is placed at the centre of its registers before its tree is built,
since a fabric link's data registers spread over up to 170 um and a gate at
one end gave a tree 90 ps deeper than the others (record r034). Every group
is delayed to the partition's flops, about 280 ps after the pin.

The root gates were first placed at the clock entry, with a separate route to
each partition and a trunk of its own for the rest of the top (records r005 to
r009). The launch and capture registers of the boundary paths then sat on
branches that shared nothing below the entry and arrived hundreds of ps
apart, which cost about 36,500 hold buffers and about 1,000 to 1,100 ps of
insertion. With the gates at the taps (record r011), the routed partition pins
arrive at 406 to 433 ps, the insertion to partition flops is 745 ps, and the
hold buffers number 23,691. This change was reviewed as the first plan was,
and its findings are rows CR-1 to CR-5 of the design review.

Each partition's root gate is held open by a counter. The counter is reloaded
by a grant to that port anywhere in the grant record, by a register access to
the port, by ``tel_busy`` (registered on the always-on branch), during reset and
the reset pipeline, and by ``GATE_FORCE``. It reloads to a hardware minimum
plus ``GATE_TAIL``. The minimum covers the time from a grant at the allocator to
its cell in the partition's input register, plus the return of ``tel_busy``, so
a gate never closes between a grant and its cell even with a tail of zero. A
register access is launched on ``rb_`` only two cycles after the gate has
opened. In scan mode every gate is open.

``reg_clk`` clocks the register front end alone. Its flops sit at the west end
of the strip.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset, so all logic uses a synchronous
reset. Each reset pin goes through a two-flop synchronizer on the ungated
clock and is then distributed through registers, and the partitions receive a
synchronous ``core_rst_n`` from the top. What a reset of each domain alone does
is specified in Solent-PB interface, section Clocks and resets.

Modes
~~~~~

There are two modes, ``func`` and ``scan_shift``. In scan shift ``scan_en`` is
high and both clocks run at 100 MHz. Constraints are written for each mode and
level.

Every flop is a scan flop. Each partition has four chains. Top chains 0 to 3
run through chain k of partitions 0 to 5 and then through the top's own
``core_clk`` flops, from the east end back to ``scan_out`` at the west end.
The RTL joins the partitions' chains, so an equivalence check finds each
partition's scan inputs connected as written, and the layout stitches the
top's flops behind partition 5. Chain 4 holds the ``reg_clk`` flops alone, so that no chain
crosses a clock domain and no shift path goes from ``reg_clk`` to ``core_clk``
flops. Clock gates take ``scan_en`` on their test enable. No chain ends on the
first stage of a synchronizer.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about 190 um wide and 188 um high. The eight data macros
(16.72 x 84 um) stand in one row across the middle, in facing pairs (R0 and
MY), so that the two macros of each bank share a 12 um pin channel. The
channel also holds the hold buffers of the bank's pins. Four pairs take
4 x (2 x 16.72 + 12) = 182 um, which sets the width.

The data macros' address and write-data pins lie in the upper half of the pin
edge (y 39 to 84 um) and their read data in the lower half. The link RAMs, the
descriptor RAMs, the dequeue address logic, the input register, enqueue and
the free bitmaps therefore go north of the row, and the read multiplexer, the
rewrite and the output registers along the south edge. The read and write
address select is the last cell before each address pin, and hold delay goes
only on its write-index input, so that the link loop carries no hold buffer.

The partition routes on M1 to M6. Its grid uses M1 and M2 rails and M5 and
M6 straps, with the M5 straps crossing the macros' M4 power pins. The ``mac_``
pins are on the south edge and all other pins on the north edge, with the
clock pin at its centre.

Top
~~~

The die is about 1,220 um wide and 350 um high (3.5:1). Six partitions stand
in one row along the south edge, all R0, with 12 um channels between them. The
top strip, about 140 um high, lies above them. The fabric links' pins are on
the north edge above their partitions, the MAC pins on the south edge below
theirs, and the register port, telemetry and scan pins on the west edge.
``core_clk`` and ``core_rst_n`` enter at the centre of the north edge.

The top routes to M7, and M8 and M9 carry its power grid, which reaches each
partition's M6 power pins. The strip's 1,686 broadcast bits need its M4 and M6
tracks, so the strip's own grid leaves M6 free except for vias. The top is fed
over its M9 power pins, as the chip grid above would feed it.

Budgets
-------

Sizes
~~~~~

The partition's macros take 14,044 um2 (8 x 1,404, 2 x 702 and 4 x 351). For
the standard cells this plan assumes about 22,000 cells at an average of
0.22 um2, scan flops and hold buffers included, which gives about 4,840 um2.
This cell area is an estimate until a synthesis run gives it. At 53%
utilization over the core, the partition needs (14,044 + 4,840) / 0.53 =
35,600 um2, which at the 190 um width of the macro row gives a height of about
188 um.

The die width is 6 x 190 um of partitions, 5 x 12 um of channels and 10 um at
each end, which gives 1,220 um. The height is 188 um of partitions, a 12 um
channel, the 140 um strip and a 10 um margin, which gives 350 um.

The strip's height is set by its routing. At the busiest cut, near the centre,
about 843 bits of three links run towards the centre and 1,686 registered bits
run away from it, or about 2,500 wires. M4 (48 nm pitch) and M6 (64 nm pitch)
give about 5,100 tracks across 140 um, so the broadcast takes about half of
them, leaving room for the strip's own logic. The global-route overflow of the
top confirms this estimate.

The top's 18,000 cells leave out the repeaters on the broadcast, up to about
13,000. They are counted at the first placement against the top's ceiling of
36,000. The locked cell ceilings are twice each level's estimate.

The first runs replaced these estimates (records r001 to r009 in the run
table). At four classes the partition synthesizes to 30,647 cells with
4,750 um2 of standard cells, scan flops included. The core is then
(14,044 + 4,750) / 0.53 = 35,460 um2. The flow keeps the core 190.4 um wide,
the macro row and its pin channels, rounds the height to 690 rows of 0.27 um
(186.3 um), and adds a 2.16 um margin on each side for the pin and power ring,
so the partition's outline is 194.7 x 190.6 um (37,118 um2). Placed and routed,
it holds 36,564 standard cells at 55.2% utilization, because hold buffers,
repair and the clock tree add about 2 points to the synthesized area.

The die takes six partitions of 194.7 um and five channels of 11.8 um, which
gives the 1,227 um row, plus margins to 1,248.0 um. Its height is the
partition's 190.6 um, the strip of 150 um sized from the 2,529 wires of the
busiest cut, and margins, which gives 349.1 um. The ratio is 3.57:1. The die
is 435,706 um2, of which the partitions take 222,710 um2.

The top's 18,000 cells were an estimate of its logic, and the size is
corrected to the measured figures. The top synthesizes to 28,284 cells at
four classes, the lowest setting, and the routed top of commit 434c6b4
(record r022) places 73,066: 28,115 cells of logic, 36,478 repeaters and
repair buffers, 7,429 hold buffers and 1,044 clock cells. The repeaters
follow from the 2.2 million um of broadcast and link wire, which the repair
buffers about every 70 to 100 um at SS. The hold buffers are counted by
endpoint group in the run records (``check-hold-buffers``): most sit on the
fabric inputs, whose pin registers behind their local gates are clocked up to
54 ps after the mean arrival that the ports are timed from at FF. The locked
ceiling of 36,000 is sign-off's check on the synthesized cells, which it
meets. The partition's margin at freeze is a recorded figure, +10.7 ps of
setup at SS (record r018).

Clock
~~~~~

Insertion delay is the latest clock arrival at a partition flop at SS with the
late derate. Its 595 ps are split as about 300 ps in the top (entry, spine and
root gate) and 295 ps in the partition. The routed spine does not fit its
share. Each BUFx16f stage takes 32 to 60 ps at SS, and each half of the spine
needs two stages for the 320 ps slew limit of the cells, since sign-off's
extraction gives the spine 12.6 ohm/um whatever its width. Three attempts were
made (record r022): a wide-wire rule (no gain in sign-off's extraction),
stages and drive derived from the measured stage delays (ICGx8DC root gates
and a buffer above each partition pin that drives the root gate alone, 27 ps
gained), and a pre-placed trunk in the partition (14 ps worse at the tree
stage, not routed).

Coupling counts in sign-off's extraction. At twice the least spacing, the
branch to partition 2, which runs beside the west half-run, carried 16.3 fF
of coupling against 10.1 fF on the branch to partition 0, so partition 2's
pin was clocked 22 ps after partition 0's (record r034). The half-runs and
the inner branches therefore keep four times the least spacing. The outer
branches keep twice, since at four times partition 5's pin came 28 ps before
the others. The six partition pins then lie within 8.6 ps. The root gates'
outputs are clocked at 421.1 to 430.0 ps and the latest partition flop at
723.1 ps (record r035), so the target stays open.

The path to an outer partition pin is 74.5, 155, 155, 206 and 74.5 um of
wire with six cells, the root gate included. The wire carries about 90 ps
(0.5 r c L^2 at 12.6 ohm/um and 0.14 fF/um) and the cells the rest, so the
six cells alone would put the pins at about 334 ps. For this wire and BUFx16f
the least delay per um comes at stages of about 190 um, close to the present
ones, so shorter stages gain nothing, and one more cell costs more than it
saves (a shared stage for both halves cost 18.6 ps, record r029). The
partition takes 293.1 ps from its root gate's output to its latest flop
(285.8 ps from its own pin), within its 295 ps share, so the miss lies in the
top. Meeting 595 ps needs the top at about 300 ps, which only fewer cells on
the path, smaller loads on the half-run and branch buffers or a stronger
root gate could give.

Skew is the largest difference in clock arrival between the launch and capture
registers (flip-flops and SRAM clock pins) of a timed path, at SS with the 5%
derates and CRPR and without uncertainty. Its 100 ps are split as about 60 ps
of raw skew, 30 ps of derate and 10 ps of margin. The derate share follows
from the unshared branches. Two flops of one partition share the route down
to the partition pin, and a top boundary register and a partition flop on the
same tap share it down to the root gate's output. At most about 300 ps below
that point are unshared, and 5% late plus 5% early on that gives about 30 ps,
the whole derate share. Flops on different root gates would add the derate of
the whole 595 ps, which is why the boundary registers sit on the partition's
own tap.

A clock-gating check ends on a gate's clock pin, which is a point inside the
tree and not a register, so it is timed by sign-off's setup and hold checks
and is not part of the skew figure. The root gates sit at the spine's taps,
about 375 ps earlier than the registers that they clock, by design.

Note that register pairs on opposite halves of the spine (the crossbar's
centre register to the multiplexer register above a partition, the
``rb_``, ``ts_now``, ``tel_`` and event-return pipelines, and the scan link
from ``u_port2`` to ``u_port3``) share only the entry stage, so they see 60
to 65 ps of derate, twice the share above. The timer's early and late pin
loads and slews add 23 to 32 ps at about 700 ps even without derates. Such a
pair therefore stands at 85 to 95 ps before its registers differ in arrival,
and stays within 100 ps only if they are clocked within about 5 to 15 ps of
each other. On the layout of record r035 the worst pair across the halves
stands at 123.2 ps (61.5 ps raw, 61.7 ps derate). Groups aimed at the
partition's measured boundary latency (299.0 to 315.4 ps after the pin, not
280 ps) and balanced on the routed layout before hold repair reached
113.6 ps on an earlier layout, but the kit-update ECO did not close setup on
that layout, so the flow does not balance on the routed layout (record
r029). The target stays open.

The skew and insertion-delay script reports the largest register skew of each
group on its own: inside the top, across each partition's boundary, inside
the partition, and from one partition to the next, where the scan chains
pass. It also sorts the pairs into classes (inside one half of the spine,
across the halves, into and out of each partition, scan links, ``reg_clk``)
and times the worst pair of each class again without the derates, which
splits its skew into raw skew and derate. Paths to and from ports are left out,
because the port budgets cover them.

Power
~~~~~

Static IR drop is limited to 3% on each rail. The drops of the two levels add,
so 2% goes to the top, whose M8 and M9 grid carries the current of all six
partitions from the M9 pins, and 1% to the partition, whose dense grid spans
only 190 um. The SRAM power for IR analysis is 3.0, 2.0 and 1.2 mW for the
256x128, 256x64 and 256x32 macros, 32.8 mW for a partition.

Idle standard-cell power must be at most 15% of full load, which the root
gates provide. SLVT cells are at most 35% of all cells.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers. The top's
budgets are those of Solent-PB interface, section Port timing (fabric 450 ps,
MAC 400 ps, telemetry 500 ps, register port 2.5 ns, scan 2.5 ns of the 10 ns
shift cycle).
The partition's budgets follow from them:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Partition ports
     - Budget outside
     - Reason
   * - ``enq_``, ``ts_now``, ``rb_`` requests, ``core_rst_n``
     - 500 ps input
     - launched by top registers on the partition's own tap, about 100 um
       above the pins, so the cycle is split evenly between the two sides
   * - ``rb_rvalid``, ``rb_rdata``, ``tel_``
     - 500 ps output
     - captured by top registers on the same tap, split evenly
   * - ``mac_`` outputs, ``mac_ready``, ``mac_pause``
     - 450 ps
     - the top's 400 ps outside the die plus about 50 ps for the short
       route and buffer from the partition's south pins to the die pins
   * - ``scan_``
     - 500 ps in ``func``, 2.5 ns in scan shift
     - the chains link top and neighbouring partition flops

The fabric's 450 ps is spent in the top, because the fabric pins are captured
in ``fab_in`` and do not reach a partition. The register port's 2.5 ns also
stays in the top, since the ``rb_`` bus is a ``core_clk`` path. Every input
has a minimum delay of 0 ps.

Timing margin
~~~~~~~~~~~~~

The margin at freeze is the kit update's measured cost. Both frozen layouts
were timed under the updated kit without change (record r021). The partition
keeps +9.7 ps of setup at SS and +11.6 ps of hold at FF: the update costs its
near-critical paths at most 7.4 ps, the link loop 3.4 ps, and the clock 6 ps
of insertion, all inside the margins that it has. On the top of record r020
the update cost up to 48 ps on single paths, most on the fabric inputs into
the centre registers and on the crossbar broadcast, whose wires run on M4 to
M7, and 6 ends failed. Rather than carry that much slack on every such path,
the top recovers in the ECO on its failing paths alone, by sizing first and
by routing the nets again on M6 and M7, which the update leaves as they are,
before any buffer is added. On the r020 top this changed 0.54% of the other
instances (79 resized, 348 hold buffers added), far inside the 4% limit. The
frozen top of commit 434c6b4 misses by 9.4 ps on 3 ends under the update
(record r023).

Verification
------------

The specification and a reference model come before the RTL, and the
self-checking top-level testbench is written from Solent-PB interface by
an engineer other than the RTL's author.

Testbench and reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench drives the six fabric links through a fabric model that
follows the token rules, and the six MACs through MAC models with throttling
and pause. A transaction-level reference model in SystemVerilog predicts the
packets of each port and queue, and the scoreboard checks every cell, the
order within each queue, the admission decisions where they are determined,
the counters and the registers. Assertions check the grant, lock, skid and
handshake rules of that document. The allocation monitor checks the bound for
free VOQs with the definition of free for the release under test, and for
release 1.2 it follows the reservations on the pins and checks W with the
formula of Solent-PB interface, section Reservations (release 1.2). It
skips the bound and the reservation rules from the edge at which
``core_rst_n`` is first sampled low until ``fab{i}_ready`` is first sampled
high, at edge R, and counts waits from R + 5. The fabric monitor flags a
packet of more than 512 cells as a fabric violation, and ``make
sim-alloc-long-bad`` runs a fabric model that sends one and passes only if
the monitor fails it.

The testbench runs the RTL with its released parameters, since the sign-off
bench may not override them, so every reservation case runs at an
``AGE_LIMIT`` of 282 and drives enough passes to reach it. Each directed
reservation case checks the events it is written for as cover points (the
target becomes urgent, the pointer stops at it, it is taken) and fails when
one of them is missing. The fabric model never withholds the announcement of
a cell of a packet in progress, so the rule for stalls is specified but not
exercised. This is a weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it does
   * - ``+test=workload``
     - sustained traffic with every VOQ backlogged and every MAC ready and
       unpaused, a phase of 2-cell packets and one of mixed lengths. It
       prints ``FIGURE egress_cells_per_kcycle N``, the lowest port's egress
       cells per 1,000 cycles while every port is backlogged (target 1,000),
       and gives the activity for power. For release 1.2 it also prints the
       number of reservations made, which must be 0, and the largest pass
       count of any VOQ, from which ``AGE_LIMIT`` is set. It is the only
       measure of ordinary traffic, with one seed and one pattern.
   * - ``+test=voq_tokens``
     - back-to-back 2- and 3-cell packets from one VOQ, several links to one
       port, and a request in the cycle ``fab{i}_ready`` rises. Asserts that no
       grant exceeds the announced cells and that locks hold. A second phase
       keeps VOQ 0,0 backlogged with 2-cell packets while 23-cell packets
       lock its link and 21-cell packets lock its port in turn, and prints
       ``FIGURE voq_longest_wait_cycles N``, the target's longest wait for a
       grant (row I-2 of the design review). For release 1.2 this phase runs
       until its target is urgent and reserved, and directed cases follow,
       each asserting W and its cover points: every VOQ made urgent and
       reserved once, three urgent VOQs of port 0 behind (0, 0) with the
       pointer waiting at (0, 0) while port 0 is marked, an urgent VOQ
       granted a single 2-cell packet, the same with a single-cell packet,
       whose link and port must be idle for exactly one edge with no
       reservation left, an urgent VOQ granted as the pointer reaches it, a
       512-cell packet among 2-cell packets of its link and port, and a core
       reset in the middle of a reservation.
   * - ``+test=framing``
     - corrupted port, start and end bits, a withheld granted cell, a cell
       without a grant. The free count returns to 1,024 and no other packet is
       touched.
   * - ``+test=link_errors``
     - single- and double-bit link errors injected by register mid-jumbo,
       then idle. Checks the corrected count, the abort cell, the orphaned
       count and the return of every slot.
   * - ``+test=gating``
     - an idle gap then a 2-cell packet with the gate tail at zero, a
       register access to a gated partition, the end of a burst, and an idle
       window for the idle-power figure
   * - ``+test=core_reset``
     - ``core_rst_n`` alone during a jumbo frame (abort cell, then
       ``mac_valid`` low), re-announcement after ready rises, and a register
       access in the first cycle after release
   * - ``+test=reg_reset``
     - ``reg_rst_n`` alone during register accesses, and an access in the
       first ``reg_clk`` cycle after release
   * - ``+test=admission``
     - one class paused by PFC while another flows. The flowing class keeps
       its throughput and the drops fall on the paused class. Drop-precedence
       reserves.
   * - ``+test=mac_throttle``
     - ``mac_ready`` throttled and pause mid-packet. No more than
       ``MAC_SKID`` cells after ready falls, and packets are sent whole.
       Each priority is then paused alone under a shifted ``CLASS_MAP``
       (priority c on queue c + 1 on even ports and c - 1 on odd ports), and
       exactly the mapped queue must hold its cells while the others send.
       The run begins with three cases whose start order on port 0, released
       from a pause, must match deficit round robin, and with the share of
       busy cycles of a backlogged port.
   * - ``+test=marking``
     - ECN marking at a fixed probability with the mark rate within bounds,
       CE and checksum rewrite with and without an 802.1Q tag, non-IPv4 and
       non-ECT packets untouched, and the sojourn histogram
   * - ``+test=scheduling``
     - the order of start cells against a deficit round robin reference
       (``QUANTUM0`` 3 and ``QUANTUM1`` 2, three 20-cell packets on queue 0
       and six 3-cell packets on queue 1, released at one edge), and
       ``mac0_valid`` high in every one of 300 cycles while a paused backlog
       drains, on one and on four queues at ``QUANTUM`` 1 and 2 with 2- and
       3-cell packets, and on one queue at ``QUANTUM`` 1 with 5-cell packets
   * - ``+test=registers``
     - reset values, read and write, clear-on-read counters and watermark, a
       read colliding with an increment, unmapped addresses, and a packet held
       on port 1 for 66,000 cycles whose ``HIST13`` count must survive a read
       of another register
   * - ``+test=random +seed=7``
     - random mixed traffic over all ports and classes

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked before the RTL of the buffer manager, at the
smallest size at which requests collide. The first covers the fabric token,
grant and lock protocol with its real loop delays, from announcement to grant
to cell, including reset and re-announcement. The second covers the enqueue
and dequeue pipeline cycle by cycle with its bank rule, pending link write,
descriptor holding register, discard, bitmap reload and bypasses. Both check
ownership, data, order and deadlock. They are run with ``make model``, outside
CI.

A third model covers the allocator's reservations of release 1.2 at the
allocator's cycle: ages taken from the grant record, the reservation
register with its registered link and port ORs, the mask and the pointer,
with every packet in progress granted one cell a cycle. It runs at four links and one port, where the pointer's
stop matters, and at two links and two ports, where reservations also meet on
links, with ``AGE_LIMIT`` 1 and packets of 1 to 3 cells. It checks that a
reserved VOQ holds a cell and is outside a lock, that no link or port holds
two reservations, and that every VOQ that holds a cell is start-granted within
the bound of section `Allocator reservations (release 1.2)`_ for the model's
size, 30 cycles. ``make model-reserve-bad`` runs the model with a pointer
that does not stop and passes only if that variant breaks the bound.

The last ``make model`` (2026-12-22) found no error, each model on two
threads: the fabric model reached 945,864 states in 47 s, the pipeline model
549,112 states in 40 s, and the reservation model 277,796 states in 50 s and
27,382 states in 12 s at its second size. The longest wait in the reservation
model is 21 cycles at four links and one port and 10 cycles at two links and
two ports. On the way the models gave six counterexamples, and each
became a rule of this plan:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Counterexample
     - Rule
     - Testbench run
   * - A request sent in the first cycle after core reset entry, while
       ``fab{i}_ready`` is still high at the pins, is counted, and the fabric
       announces the same cell again after ready rises.
     - The allocator counts requests only against its own registered copy of
       ready, which the core reset clears.
     - ``+test=core_reset``
   * - A cell granted in the reset cycle arrives after ready rises and finds no
       grant record.
     - ``READY_DELAY`` is at least ``FAB_LATENCY`` (16 against 4).
     - ``+test=core_reset``
   * - The bitmap reload frees a start cell that is written in the same cycle
       on an empty port.
     - The reload never meets a cell write: it waits for an empty write
       stage, and an admitted packet holds depth from admission on. A start
       cell still in the input register or admission owns no slot yet, and
       the reload only adds free slots to the next-free search.
     - ``+test=link_errors``, ``+test=random``
   * - The bitmap reload frees the cells of the packet still being read while
       ``mac_ready`` is low and its queue is already empty.
     - The reload also waits for the descriptor read, the next-packet register
       and the cell read stage to be empty. The RTL meets this by waiting for
       a port depth of zero, which counts a packet's cells until the last one
       is read.
     - ``+test=mac_throttle``, ``+test=link_errors``
   * - A pointer that moves on from an urgent VOQ that it cannot reserve
       passes it forever. Another VOQ of the same port is reserved, or is
       taken and granted at once so that the ORs still mark the port, just
       before the pointer reaches it, every round.
     - The pointer stops at an urgent VOQ until the reservation register
       shows it or its age is cleared by its start grant.
     - ``+test=voq_tokens``
   * - A VOQ granted a 1-cell packet in the cycle after another start on its
       port is counted as passed over in its own grant cycle, and the pointer
       reserves it in the next cycle with no cell left.
     - A VOQ is taken only when it holds a cell outside a lock and was not
       start-granted in the last cycle. A reservation ends when its VOQ is
       granted, holds no cell or is inside a lock.
     - ``+test=voq_tokens``

The fabric model leaves out the crossbar's two stages, the VOQ (1, 1), cell
sequence numbers and fairness of the rotating priority, and checks progress
as a bound of eight cycles. The pipeline model leaves out admission
thresholds, DRR and pause, ECN, telemetry, the MAC skid, core reset and
SEC-DED, so the orphan path of the reload is not exercised there. The
reservation model leaves out the pipeline, the fabric's withheld cells, the
wavefront's diagonals and core reset, and has a pointer round of four VOQs,
locks of three cells and an ``AGE_LIMIT`` of 1. The testbench covers all of
these but the withheld cells, which no model or run covers. The models' sizes
and decisions are listed with them in the model folder's README.

Sign-off and project scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in every
mode at SS and FF with extracted parasitics, port budgets and skew at the port
registers, electrical rules, placement, routing, the power grid, IR drop, DRC
and LVS, for the partition and for the top. Equivalence of the flow's netlists
with the RTL is also checked after each synthesis.

The project's own scripts cover the rest:

* a scan shift simulation through every chain of both levels
* a short four-state simulation in which no control output is unknown after
  reset
* flat timing across the hierarchy, at SS and FF, with the partitions'
  parasitics in place
* register skew and insertion delay across the hierarchy, against the 100 ps
  and 595 ps targets
* utilization of the partition and the channel widths between partitions
* idle standard-cell power against full load, from the ``gating`` and
  ``workload`` runs' activity
* the SLVT share of cells at each level
* the top's hold buffers counted by endpoint group, a report without a limit
* for the kit-update ECO, the banned instances left and the share of other
  instances changed at each level, and the pin order of each level

A target that is not yet met stands in the pending list of the sign-off
configuration with its figure, and the run records give the figures with the
run that made them.

Five mutants of the partition's sign-off draw and seven of the top's
survived the bench of commit bbb22c6. The bench catches four of them since,
each shown failing against a mutated scratch copy of the RTL, and the draws
of CI's sign-off runs on commit c3e35f6 caught them too (partition 100% of
all and 90% of control mutants, top 90% and 85%):

* Three nodes of a partition's descriptor search that hide free descriptors
  (``pb_ffs``, node 439 stuck at 0 and node 255 inverted in the partition's
  draw, node 818 stuck at 0 in the top's) fail the ``framing`` run, which
  uses up every descriptor of every port and reads ``FREE_DESC`` at 0 before
  it refills them.
* Bit 16 of a partition's telemetry read data held at 0 (``pb_telem``) fails
  the ``registers`` run, which streams 65,600 one-cell packets to port 5,
  each refused and counted, and reads ``DROPPED3`` once at the end.

The draw of the changed scheduler (review rows R6) left one more partition
survivor, bit 3 of the scheduler's passed set inverted where the turns wrap
(``pb_sched``). It fails the third DRR case of the ``mac_throttle`` run,
which queues 2-cell packets on queue 2 and 3- and 5-cell packets on queue 3,
both at ``QUANTUM`` 2. The mutant adds a quantum to queue 3 when queue 3
hands its turn to queue 2 in debt, and start cell 7 then comes from queue 2
where DRR gives queue 3.

A waiting set that, in the cycle of a pick, leaves out the other queues that
hold one packet instead of the picked queue (``pb_desc``, the test of the
picked queue inverted) fails the first DRR case of the ``mac_throttle`` run.
That case queues four 2-cell packets on queue 0 and two on queue 1, both at
``QUANTUM`` 2, so that every turn ends at its one pick. The mutant leaves
queue 1 out while queue 0's pick is charged, and start cell 2 then comes from
queue 0 where DRR gives queue 1. ``make sim-sched-bad`` runs the case on a
copy of the RTL with this change and fails unless the bench fails.

The other eight cannot be shown by a run of the bench's length, for the
reasons below, and stay survivors that the draws' bars allow for:

* Bit 31 of a partition counter's adder stuck at 0 (``pb_telem``) differs
  only once a counter reaches 2^31 between two reads. The fastest counter
  rises by one cell a cycle at most, so that takes 2,147,483,648 cycles,
  about 10,800 times all twelve runs together.
* A link write that no longer waits for a read of its bank (``pb_store``)
  also writes its word into the address being read in that cycle. The read
  still returns the old word, since the RAM returns its old contents on a
  read and write in one cycle, and the word overwritten belongs to a cell
  that is read once and then freed. The parked write follows as before. The
  mutant fires 11,489 times in the twelve runs, and every run passes. A
  scratch copy of the link RAMs kept beside the mutant matched the RAM word
  at each of the 134,337 link reads that the ports followed. With a
  scratch RAM model that returns the written word instead, the bench fails
  at once, so the survivor rests on the RAM's read-during-write behaviour.
* Two mutants stop a top counter from saturating (``pbt_rc_counter`` of
  ``FRAMING0`` and ``FRAMING1``). They differ from the design only at the
  2^32-th event, because the counters are read-only, cleared by a read and
  have no preset. At one event a cycle that is 4.3 s of traffic, and days of
  simulation at the 6,000 to 25,000 cycles a second that the bench runs.
* A partition's ``MARKED`` counter with bit 23 stuck at 0 (``pb_telem``)
  needs 2^23 marked packets between two reads, at least 16.8 million cycles.
* A lost reset of the second to sixth stages of a link's grant record
  (``pbt_fab_in``) is equivalent at the module's outputs: the port field
  shifts beside the valid bit, which reset clears, and is read only beside a
  set one. A proof by property-directed reachability from a start of zeros,
  with clock, reset and ``scan_en`` free, showed the outputs equal, and the
  same check found a difference at step 11 once the valid bit's reset was
  removed too. It ran in a scratch folder and is not one of the project's
  checks.
* A lost reset of partition 0's ``rb_`` boundary register
  (``pbt_rb_fanout``) changes the partition's ``rb_`` pins only while it is
  in reset and on the first edge after it, and then only the write data
  beside a low valid bit. A stale valid bit would need a reset of at most
  five cycles, against the eight that the interface requires. A scratch
  sweep of port 0 writes across a core reset, each withdrawn by a register
  reset, over 205 timings at each reset length, saw the mutant perform the
  write after resets of 2, 4 and 5 cycles and never after resets of 6 to 9
  or 13 cycles.
* A link decoder whose syndrome bit 2 is stuck at 1 in its "known column"
  test (``pb_link_dec``) differs only for syndrome 11, a single flipped bit
  in stored bit 6. The stored words are always the encoder's output, with at
  most the flip of bit 0 or bits 0 and 1 that ``ERR_INJECT`` makes, so no
  port can reach it. A scratch comparison of the decoder with the mutant
  over every word a port can store found no difference.

Two weaknesses of the bench follow from these survivors. Its telemetry reads
never return a value with bits 17 to 31 set, and no counter reaches
saturation, so a fault in those bits alone goes unseen. A link word written
into a bank during a read of it is never visible at the pins with the RAM
models in use, so no bench can see a fault that adds such a write.

Kit update ECO
--------------

After first sign-off, the kit update bans, for yield, the inverting AND-OR
and OR-AND cells of exactly four inputs and the buffers of the lowest drive,
and raises M2 to M5 capacitance by 10%. This specification reads the ban as
follows. A cell is banned when its Liberty function, inverted, is an AND-OR
formula of exactly four inputs, each used once, that has both AND and OR in
it, in any nesting (AOI22, AOI211, AOI31, OAI22, OAI211, OAI31, A2O1A1I and
O2A1O1I in every drive and threshold voltage). The weakest-drive buffers are
the buffers whose output limit (max_capacitance) is the library's lowest,
HB1xp67 to HB4xp67, because drive strength is what that limit measures and
the four share it. ``make kit`` derives the updated Liberty for SS, TT and FF
(the banned cells marked dont_use), the layer RC and the extraction rules
into ``build/kit`` from the installed kit, prints the banned set and writes
the one list that dont_use and every count use. The frozen RTL and flow
scripts stay as they are, so that make still rebuilds the frozen databases.

Hold repair at both levels uses BUFx2 and BUFx4 alone, and every repair bars
the sub-unit drives (``*xp*`` and ``*x1p*``), so the ban strands no hold
buffer. The frozen partition holds 525 banned instances and the top of
record r020 205, all x1 drives of OAI22, AOI22 and AOI211 (record r021).

The ECO runs as make stages on the frozen routed database of each level
(``make kit-eco``), into ``build/eco/LEVEL``, the partition first, since its
six instances share one database:

1. Every banned instance is replaced by allowed cells of the same function,
   checked against the Liberty function on every input. Each recipe (for
   example AOI22 as AOI21 and AND2, or as AO22 and an inverter) is tried on
   the real output net and the one with the most slack is kept. The first
   cell keeps the banned instance's name and the others take that name with
   ``_kit_`` and a number. They are placed in free sites next to it while
   every frozen cell stays fixed; fill and decap give way.
2. The touched nets are routed again, and the layout is extracted with the
   updated rules in OpenROAD from the DEF.
3. Clock step: the tree buffers are resized so that insertion delay and skew
   hold.
4. Setup, then hold, repaired on the paths that miss: setup on those under a
   margin of 5 ps on the ECO's own extraction (with none, the top's ECO ended
   at -0.04 ps there and the flat timing check failed on it), hold on those
   under its 10 ps margin. Sizing, threshold-voltage swaps and layer changes
   come first, added buffers last, with the banned cells dont_use. The
   partition's ECO may also place SLVT cells, which its frozen layout does
   not use. Under the update its link loop (link RAM read data of one bank to
   write data of another) missed by 4.9 ps with RVT and LVT alone, and the
   loop's two paths between banks 0 and 3 sum to -3.3 ps, so no clock skew
   meets it (record r033). With SLVT it ends at +7.4 ps on a trial of the
   same layout (record r034).
5. The partition's views are written for each corner in a session of its
   own, with the new clock latency. The top then reads them, retunes its
   boundary taps to the partition's latency, and repeats steps 1 to 4.

A count compares the frozen and ECO DEFs of a level instance by instance
(name, master, location). An instance is a cell with a logic function; fill,
decap, taps, macros and partitions do not count, and each level counts alone.
The share of other instances changed is the level's frozen instances that
are not banned and were resized, moved or removed, plus every added instance
other than a banned cell's replacement, over the level's frozen instances
that are not banned. It must be at most 4%, with no banned instance left.

Each ECO build has its own sign-off configuration (``signoff/pb_port_eco.toml``,
``signoff/solent_pb_eco.toml``) with the same locked limits, corners that read
the updated Liberty and extraction rules, and a table of the frozen design
that keeps ports, pins, pin order and outline. An RTL or test change that an
ECO needs is kept as a patch that make applies to a copy. The kit-update ECO
has needed none.

Allocator ECO
-------------

Release 1.2 entered the reservation logic into the routed top of the
kit-update build as a functional ECO. The patch to the RTL and the bench
(``eco/alloc``), the ECO's script and settings, its make file
(``tools/alloc.mk``) and its sign-off configuration
(``signoff/solent_pb_alloc.toml``) stay in the tree and run at tag ``v1.2``.
The ECO changed 4.06% of the top's instances against its own limit of 5%
and signed off (records r031 and r032). From release 1.3 the reservations are
part of the RTL, both levels are laid out again, and the ECO is no longer
built.
