Solent-PB integration
=====================

Solent-PB is hardened as two levels. The port partition ``pb_port`` is built
once and placed six times inside the block top ``solent_pb``, and you integrate
``solent_pb`` eight times in the switch. Each instance is independent and has
its own clocks, resets and register port. This page gives what the chip needs
from the block and what it must provide in return. The behaviour at the pins
and the register map are specified in Solent-PB interface.

Views
-----

Both levels are delivered twice: as the frozen build, and as the build after
the kit-update ECO. ``make handoff`` builds every view from a clean
checkout and gathers them in ``build/handoff/BUILD/LEVEL``, where BUILD is
``frozen`` or ``eco`` and LEVEL is ``pb_port`` or ``solent_pb``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - ``LEVEL.gds``
     - merged layout of the level, with the SRAM, standard-cell and (for the
       top) partition layouts
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the level at each corner, with the clock latency to
       the port registers included
   * - ``LEVEL.v``
     - Verilog netlist of the routed level, with scan chains and clock tree
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of the routed level; the kit has one set of
       rules, so the three are the same extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - constraints for each mode
   * - ``LEVEL.pins.csv``
     - pin order: each signal pin's edge, its order along the edge (west to
       east, or south to north), its layer and its position in um

Use the ECO build with the updated kit, and the frozen build only with the
kit as it was before the update. The ECO views were made with the updated
libraries and extraction rules. The two builds differ in the banned cells'
replacements and the cells that their repair resized, swapped or added
(record r035: 11 other instances at the partition and none at the top, and
the partition's ECO places 14 SLVT cells); their LEF, pins, pin order and
outlines are the same, file for file.

Both builds carry the allocator reservations that bound every VOQ's wait
(Solent-PB interface, section Fairness). Release 1.2 gave them as a third
build, an ECO on the kit-update top (tag ``v1.2``, record r031). From release
1.3 they are part of the RTL of both builds, and that third build is no
longer made.

Clocks and their latency
------------------------

``core_clk`` (1.0 GHz) enters at the centre of the north edge, and ``reg_clk``
(200 MHz, asynchronous) on the west edge. In scan shift both run at 100 MHz.

The block balances its own clock tree so that its port registers see one
latency from the ``core_clk`` pin, within 20.8 ps of their mean at SS,
16.4 ps at TT and 16.8 ps at FF, against the specification's 50 ps. The port
budgets are counted from that mean arrival. Clock the neighbours (the fabric
VOQs, the MACs and ingress admission) from the chip's tree with the same
latency, so that their flops and the block's port registers see one clock
edge. On the frozen top of release 1.5 (record r035) the mean arrival at
the 1,866 ``core_clk`` port registers and the 81 ``reg_clk`` port registers
is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``core_clk`` latency of the port registers
     - Mean ``reg_clk`` latency
   * - SS
     - 653.1 ps
     - 98.6 ps
   * - TT
     - 497.8 ps
     - 68.6 ps
   * - FF
     - 404.0 ps
     - 51.9 ps

The ECO build moves the top's register clocks by about 4 to 6 ps (record r035).
The latest partition flop is clocked 723.1 ps after the pin at SS, against
the plan's 595 ps, which is an open item of the block's own; the port budgets
do not depend on it.

Inputs have a minimum delay of 0 ps from that arrival. A neighbour's output
must therefore not change before the clock reaches the block's port registers,
which holds when its launch flop sees the same latency and has a positive
clock-to-output delay. If the chip tree cannot match the latency, the
difference comes out of the budgets, and a neighbour clocked early needs hold
delay on its outputs to the block.

Inside the block, skew is measured between the launch and capture registers
(flip-flops and SRAM clock pins) of each timed path. The root clock gates sit
at the taps of the block's clock spine, about 375 ps earlier than the
registers that they clock, by design. Their enables are timed by the gates'
own setup and hold checks. If you time the block flat in the chip, note that
a skew report that pairs a gate's enable flop with the gate's clock pin shows
a few hundred ps, which is not register skew.

The register port's 2.5 ns budget leaves room for the register master's tree
to differ from the ``reg_clk`` latency above.

The budgets themselves, for each interface, are in Solent-PB interface,
section Port timing.

Power
-----

The block is fed over its M9 power pins, as the chip grid above it would feed
it. The block's M8 and M9 grid reaches the partitions' M6 power pins, and M8
and M9 carry only power over the block. Connect the chip grid to every M9
power pin of ``VDD`` and ``VSS``.

The static IR drop budget of 3% a rail is shared out inside the block, 2% to
the top and 1% to the partitions, counted from the M9 pins. Measured, the top
drops 1.96% and the partition 0.45% at worst (record r035). The drop of the
chip grid above the pins is not part of it. The IR analysis uses 3.0, 2.0 and
1.2 mW for the 256x128, 256x64 and 256x32 SRAMs.

The block uses every routing layer up to M9, so no chip signal may cross it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Pins
     - Edge
     - Position
   * - ``core_clk``, ``core_rst_n``
     - north
     - centre
   * - ``fab{i}_``
     - north
     - above partition i, link 0 at the west end
   * - ``mac{p}_``
     - south
     - below partition p, port 0 at the west end
   * - ``reg_``, ``tel_depth{p}``, ``scan_``
     - west
     -

Place the neighbours so that each link and MAC meets its pins. The exact
position of every pin is in the pin order files delivered with each level.

Reset sequencing
----------------

Both clocks must run while their resets are asserted, because every flop has a
synchronous reset. Hold each reset low for at least 8 cycles of its own clock.
You may release the two resets in either order.

After core reset, the block raises ``fab{i}_ready`` on every link once it is
ready to count requests. The fabric must hold back its requests until it sees
ready high, and then announce whole packets. The MACs must accept the single
abort cell that a port sends when core reset arrives during a frame.

A register request raised during a reset is acknowledged only when both
domains are out of reset. After a scan shift, assert both resets before
functional use.

Register access
---------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with a 16-bit byte address and 32-bit data. ``reg_addr[15:12]``
selects the top (0) or a port (1 to 6). Every register of the block is reached
through ``core_clk``, so ``core_clk`` must run for an access to complete.

Scan
----

Every flop is a scan flop, and every clock gate is open while ``scan_en`` is
high. There are five chains at the top. Chains 0 to 3 run through the chain
of the same number in partitions 0 to 5 and then through the top's
``core_clk`` flops, from the east end back to the west edge. Chain 4 holds the
``reg_clk`` flops alone, so you shift it with ``reg_clk``. The chains enter
and leave on the west edge. Keep ``scan_en`` low in functional mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (record r019)
   * - 0 to 3
     - ``core_clk``
     - 12,563 to 12,570
   * - 4
     - ``reg_clk``
     - 140

What stays open
---------------

The block is not signed off (record r035), although the sign-off command
passes on both levels of both builds. Its own clock targets are not met on
either build: the insertion delay to the latest partition flop is 723.1 ps
(ECO 725.6 ps) against 595 ps, and the largest register skew inside the top
is 123.2 ps (ECO 125.1 ps) against 100 ps. Neither changes the port budgets
or the latencies above.
