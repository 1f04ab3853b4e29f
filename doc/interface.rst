Solent-PB interface
===================

Solent-PB is the egress packet buffer for six 200GbE ports. This page gives
what is seen at its pins and registers, at the top level ``solent_pb`` and at
the port partition ``pb_port``.

.. note::
   Working draft. Port lists, the register map and the fixed parameters below
   are settled; the protocol sections are still being written.

Fixed parameters
----------------

============================  =====  ==========================================
Name                          Value  Meaning
============================  =====  ==========================================
``FAB_LATENCY``               4      cycles from a grant on ``fab{i}_gnt`` to its cell on ``fab{i}_valid``
``MAC_SKID``                  12     most cells sent after ``mac{p}_ready`` is first sampled low
``NUM_CLASSES``               8      class queues in each port (4 to 8 accepted)
``RB_LATENCY``                2      cycles from ``rb_valid`` to ``rb_rvalid`` in a partition
``READY_DELAY``               16     cycles from the end of core reset to ``fab{i}_ready`` rising
============================  =====  ==========================================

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

Partition ports
---------------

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

Sideband
--------

=========  ==========================================  ===========================================
Bits       Fabric side (``fab{i}_side``, ``enq_side``)  MAC side (``mac{p}_side``, ``mac_side``)
=========  ==========================================  ===========================================
[2:0]      egress port                                 egress port
[5:3]      class                                       queue that sent the packet
[6]        start of packet                             start of packet
[7]        end of packet                               end of packet
[12:8]     bytes in the cell minus one                 bytes in the cell minus one
[21:13]    packet length in cells minus one (start)    packet length in cells minus one (start)
[23:22]    drop precedence                             [22] CE set by this block, [23] abort
=========  ==========================================  ===========================================

The partition takes its egress port number from the port field of the start
cells it receives; the top writes that field from its grant record, so it is
always the partition's own port. ``mac_side[22]`` is set on every cell of a
packet whose CE bit this block set.

Register port
-------------

``reg_addr[15:12]`` selects the target (0 the top, 1 to 6 ports 0 to 5),
``reg_addr[11:2]`` the 32-bit register, and ``reg_addr[1:0]`` is ignored. A
read of an address that holds no register returns zero, and a write to it is
acknowledged and has no effect. Registers of classes at or above
``NUM_CLASSES`` hold no register.

Access types: RW read and write, RO read only, RC read only and cleared by the
read. Every counter is 32 bits wide and saturates at all ones. A read of an RC
counter in the cycle in which it counts returns the value before that cycle and
leaves the counter at that cycle's count, so no event is lost.

Top registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=============  ================  ====  ========  ===================================================
Offset         Name              Type  Reset     Function
=============  ================  ====  ========  ===================================================
0x000          ``ID``            RO    50420001  block identifier and version
0x004          ``GATE_FORCE``    RW    0         [5:0] hold port p's root clock gate open
0x008          ``GATE_TAIL``     RW    16        [7:0] cycles a root gate stays open past the hardware minimum
0x00C          ``GATE_OPEN``     RO    --        [5:0] root gate p is open
0x010          ``TIME``          RO    --        [31:0] nanosecond counter
0x014          ``SCRATCH``       RW    0         [31:0] no function
0x020 + 4i     ``UNGRANTED{i}``  RC    0         cells on link i that arrived without a grant
0x040 + 4p     ``FRAMING{p}``    RC    0         cells passed to port p with ``enq_error``
=============  ================  ====  ========  ===================================================

Port registers (target 1 + p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset is ``rb_addr`` times four.

=============  =====================  ====  ========  ===============================================
Offset         Name                   Type  Reset     Function
=============  =====================  ====  ========  ===============================================
0x000          ``PORT_CTRL``          RW    1         [0] ECN marking enabled
0x004          ``CLASS_MAP``          RW    note 1    [3c+2:3c] queue for sideband class and PFC priority c
0x008          ``MAX_LENGTH``         RW    287       [8:0] longest admitted packet, in cells minus one
0x010 + 4d     ``RESERVE{d}``         RW    note 2    [10:0] free slots kept back from drop precedence d
0x020          ``ERR_INJECT``         RW    0         [0] flip one bit, [1] flip two bits of the next link word written; cleared when used
0x024          ``LINK_CORRECTED``     RC    0         single-bit link errors corrected
0x028          ``LINK_FATAL``         RC    0         uncorrectable link errors
0x02C          ``ORPHANED``           RC    0         cells left unread behind an uncorrectable link error
0x030          ``DISCARDED``          RC    0         packets read and freed without being sent
0x034          ``FREE_CELLS``         RO    1024      [10:0] free cell slots
0x038          ``FREE_DESC``          RO    --        [9:0] free descriptors
0x03C          ``EGRESS_PKTS``        RC    0         packets sent to the MAC
0x040          ``ABORTED``            RC    0         packets sent with abort
0x080 + 4b     ``HIST{b}``            RC    0         packets whose sojourn fell in bin b (note 3)
0x100 + 0x40c  ``QUANTUM{c}``         RW    8         [9:0] DRR quantum of queue c, in cells
0x104 + 0x40c  ``MARK_MIN{c}``        RW    0x0400    [23:0] sojourn below which no packet is marked, 16 ns units
0x108 + 0x40c  ``MARK_MAX{c}``        RW    0x1000    [23:0] sojourn above which every ECN-capable packet is marked
0x10C + 0x40c  ``MARK_SLOPE{c}``      RW    0x100000  [31:0] marking probability per 16 ns above ``MARK_MIN``, in units of 2^-32
0x110 + 0x40c  ``ADMIT{c}``           RW    note 4    [3:0] dynamic threshold exponent a, [26:16] cap in cells
0x114 + 0x40c  ``DEPTH{c}``           RO    0         [10:0] cells held by queue c
0x118 + 0x40c  ``WATERMARK{c}``       RC    0         [10:0] most cells held since the last read; restarts from the depth
0x11C + 0x40c  ``MARKED{c}``          RC    0         packets of queue c marked CE
0x120 + 0x40c  ``DROPPED{c}``         RC    0         packets of queue c refused or dropped whole
=============  =====================  ====  ========  ===============================================

1. ``CLASS_MAP`` resets to class c on queue c modulo ``NUM_CLASSES``.
2. ``RESERVE0`` to ``RESERVE3`` reset to 0, 32, 64 and 128.
3. Sojourn s in 16 ns units: bin 0 holds s = 0, bin b holds 2^(b-1) <= s < 2^b
   for b from 1 to 14, and bin 15 holds s >= 2^14.
4. ``ADMIT`` resets to a = 4 and a cap of 1024. A packet of L cells for queue c
   is admitted only if depth(c) + L <= (free << a) >> 4 and depth(c) + L <= cap.
   The marking probability is min(``MARK_SLOPE`` x (s - ``MARK_MIN``), 2^32 - 1)
   between the thresholds, zero at or below ``MARK_MIN`` and one above ``MARK_MAX``.
