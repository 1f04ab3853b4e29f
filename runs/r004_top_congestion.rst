r004: top congestion and repeaters
==================================

The first placement of the top reached +37.9 ps at SS on placement
parasitics, but the trial global route overflowed by 2.0 million tracks on
its first pass, almost all horizontal, between x 400 and 900 um and low in the
strip. It reached zero overflow only after nine rounds of detours, and on
those wires the worst path fell to -880.9 ps (TNS -502 ns). The placement
picture and the layer table gave the cause. The port bands (32.4 um tall)
held all 281 multiplexers of each port, so every broadcast trunk and its
repeaters ran along the same few rows at the band's top edge. The router then
had 1,656 broadcast bits and 1,722 link bits in a band a fifth of the strip
tall, and M6, which the grid leaves free for them, carried only 19.6% of its
tracks::

   [INFO GRT-9038] Overflow of the first routes: 2007984 tracks on 83427 gcell edges
   M6             5695268       1113853           19.56%
   [INFO GRT-9011] ... 7.4% of the die is above 100%.

Three changes went in together. The crossbar registers and multiplexers of
each port now fill the strip's height between the link band and a boundary
band of 10.8 um, which keeps the timestamp, register bus and telemetry stages
next to the partition's pins. The centre registers' broadcast nets are routed
on M6 and M7 and the link nets on M4 to M7, and the buffers that repair puts
on them inherit the range. Global placement no longer buffers the netlist
itself, since it put 20,000 small repeaters on the broadcast before the
layers were known, and only BUFx5 and larger repeat the long nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - First-route overflow (tracks)
     - 2,007,984
     - 82,552
   * - Die above 100% of the router's capacity
     - 7.4%
     - 0.1%
   * - M6 use
     - 19.6%
     - 42.9%
   * - Wire length
     - 3.91 million um
     - 3.43 million um
   * - Setup on global-route parasitics (WNS, TNS)
     - -880.9 ps, -502 ns
     - -243.4 ps, -17.5 ns
   * - Placed cells (logic, buffers and inverters, flops and gates)
     - 55,053 (11,694, 34,888, 8,471)
     - 61,297 (11,768, 40,341, 9,188)

The cell count did not fall. The synthesis under this run keeps registers
that the earlier one merged (9,170 flops against 8,452, 27,318 cells against
26,191), and the repair still places a repeater about every 100 um on the
broadcast::

   [INFO RSZ-0034] Found 7070 slew violations.
   [INFO RSZ-0037] Found 5111 long wires.
   [INFO RSZ-0038] Inserted 19411 buffers in 8151 nets.

Estimating every signal wire with M6's resistance, or capping the wire length
at 250 um, changed the count by under 2%. The slew that repair aims at (about
190 ps of the 320 ps limit) bounds the spacing, not the layer. The ceiling of
36,000 placed top cells cannot be met with this crossbar. Synthesis gives
27,318 cells and the port buffers add 3,700, which leaves 5,000 for
repeaters, the clock tree and hold. The broadcast and link wires come to
about 2.2 million um (1,656 nets across about 1,010 um and 1,722 nets of
about 300 um), so 5,000 repeaters would each have to drive 440 um, where a
BUFx16f on M6 already reaches the slew limit at about 230 um. Fewer
broadcast wires (for example a centre register for each half of the strip)
would be an RTL change.

The worst placed paths after the change are the register port's event
counters (-249 ps, 29 cells from ``u_event_return`` to ``u_reg_core``) and
the return of scan chain 0 from ``u_port5`` to the west edge (-215 ps),
which is timed at 1 GHz in the functional constraints. The three long paths
that the RTL is changing (crossbar select, register bus merge, reset
distribution) were not yet changed in this run. Detailed routing was not run
on this placement.
