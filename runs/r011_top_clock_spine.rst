r011: top clock spine with the root gates at the taps
=====================================================

The first tree of the top (r005 to r009) put the six root gates at the clock
entry, with separate trunk chains of 3, 5 and 7 stages to each partition and
a trunk of its own for the rest of the top. The launch and capture registers
of the boundary paths then sat on branches that shared nothing below the
entry, and the branches came out hundreds of ps apart. This run replaces that
structure with one spine for the whole strip, and moves each root gate to the
spine's tap just above its partition's clock pin.

Structure
---------

``core_clk`` drops from the entry (624, 349 um) to the middle of the strip and
splits into an H-shaped spine of BUFx16f buffers: one branch each way to the
clock pin of partition 1 or 4 (310 um, two stages), then three branches of
one stage each (206 um across and 73 um down) to a buffer above each pin.
Every outer tap lies 669 um of wire from the entry, and the two middle taps
(462 um) get two delay buffers each. A stage on double-width M6 was measured
at SS before the run, on isolated chains at placement parasitics::

   BUFx16f  M6 x2   150 um   61.1 ps a stage   slew  55.8 ps
   BUFx16f  M6 x2   300 um  116.5 ps a stage   slew 148.7 ps
   BUFx16f  M5      150 um   92.9 ps a stage   slew 114.1 ps

The root gate of each partition stands at its tap, drives the partition's pin
directly, and drives the top's 391 boundary registers of that partition
through a buffer of their own. Its counter moved from the centre column into
the partition's boundary band, next to the gate. The top's other registers
hang on the nearest tap in a grid of 3 x 3 groups a tap, and each of the 12
local gates gets a feed buffer from its tap. Every group is then delayed to
the partition's flops (pin plus 280 ps, the partition's SS view).

Three findings set the script's final form. Left on the gate's net, the
partition's pin was hung two levels down and every tree was balanced against
its insertion (pins 114 to 153 ps after the gate), so the pin is taken off
before the tree is built and put back on the gate afterwards. The last branch
net, which fed the gate, the top's feed and the local gates' feeds, took
300 ps of wire delay, so each branch now ends on a buffer above the pin. One
tree over a tap's whole share of the strip came out 230 to 450 ps deep,
which the grid of small groups cured for most of them.

Tree and first repair (placement parasitics, SS with late derate)::

   clock: clock_spine_west_1     in at  101.9 ps, out at  152.4 ps
   clock: clock_spine_leaf0      in at  253.1 ps, out at  317.9 ps
   clock: u_port0 pin at 383.4 ps, root gate at 326.2 ps
   clock: core_clk registers of the top, arrival 648.0 to 807.4 ps
   repair: ss setup WNS -356.0 ps, TNS -45799.7 ps, hold WNS 24.7 ps
   repair: ff setup WNS 47.2 ps, TNS 0.0 ps, hold WNS 4.9 ps
   [INFO RSZ-0032] Inserted 11999 hold buffers.

The first repair stopped short of its limit, so the layout was routed. The
detailed route left no fault, and the routed repair closed hold::

   eco: after ss setup WNS -72.8 ps, TNS -89503.2 ps, hold WNS 25.2 ps
   eco: after ff setup WNS 188.0 ps, TNS 0.0 ps, hold WNS 9.1 ps
   clock_tree: insertion delay 767.9 ps at u_port2/u_desc.free_bits[489]$_SDFF_PP1_/CLK (at most 595 ps)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (r005 to r009)
     - Spine (this run)
   * - Root gates
     - at the entry
     - at the taps above the pins
   * - Partition pins, SS at placement
     - 633 to 649 ps
     - 382 to 388 ps
   * - Partition pins, SS routed
     - 695 to 786 ps
     - 425 to 473 ps
   * - Insertion to partition flops, SS routed
     - about 1,000 to 1,100 ps
     - 767.9 ps (flat, the project's clock check)
   * - Top registers, SS routed
     - 1,084 to 1,203 ps
     - 668 to 858 ps (98% within 672 to 810 ps)
   * - Hold buffers after the tree's repair
     - 15,139 (r005) and 13,507 (r007), both at the limit
     - 12,201, under the limit
   * - Hold buffers in the routed layout
     - about 36,500
     - 30,288
   * - Placed cells (fill, decap and taps aside)
     - 124,588
     - 101,979
   * - Buffers and inverters
     - 103,572
     - 80,995
   * - SS setup after the tree's repair
     - -444.8 ps (r005)
     - -356.0 ps
   * - Routed SS setup WNS, TNS
     - -30.3 ps, -0.84 ns
     - -73.6 ps, -89.2 ns
   * - Routed hold WNS at SS and FF
     - +11.6 ps, +3.1 ps
     - +25.2 ps, +9.1 ps
   * - Global route overflow, first and last
     - 253,978, then 8 tracks on 3 edges
     - 296,261, then 15 tracks on 12 edges
   * - Router faults
     - 0
     - 0

Insertion fell by about 300 ps and the hold buffers by a sixth, but the
routed setup TNS is far worse. Of the 1,879 failing endpoints at SS, 1,099 are
fabric inputs (``fab2_data`` to ``fab5_data`` and sides) and 443 run from the
centre registers to the crossbar outputs. The repairs put 8 to 15 hold
buffers on each fabric input, which then misses setup::

   u_fab_in3.cell_data[100]$_DFF_P_/D  15 hold buffers, 470 ps   slack -58.6 ps
   g_port[3].u_gate_ctrl.u_root_gate.u_cell/GCLK  arrival 467.2 ps (SS)

The fabric inputs are timed from the mean register arrival, with a minimum
input delay of zero. Their pin registers sit behind local gates whose feed
is padded with BUFx12 delay buffers, while the mean follows the spine's
wires, and the two track differently from SS to FF. At the tree's stage the
fabric pin registers were 32 ps after the mean at FF (-27 ps of hold on
``fab3_data[100]``) though balanced at SS. The remaining skew at the top is
the groups in the lowest row of taps 1 to 3, whose feeds drive long wires
(97 to 123 ps for the feed alone) and come out 60 to 140 ps late.

Not met or not checked
----------------------

- Insertion is 767.9 ps against 595 ps. The routed spine is slower than its
  placement estimate because the router drew the double-width rule at the
  least width::

     [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper
     [INFO DRT-9922] 3088 um of the wire of nets with a non-default rule are written as TAPER.

- The project's clock check reports a skew of 408.2 ps, from the root gate's
  counter register (781.3 ps) to the gate's clock pin (325.6 ps), a clock
  gating check that now spans the gate's place on the spine.
- Setup at SS misses by 73.6 ps, with 89.2 ns of TNS, as above.
- The hold buffers (30,288) and the placed cells (101,979) still exceed the
  top's ceiling of 36,000 cells.

The root gates no longer sit at the clock entry, which the plan's clock
section asks for.

Sign-off timing
---------------

The timing group of sign-off ran on this database (slack, electrical,
clocks, sdc, constrained, exceptions, corners and parasitics)::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 95 of 105824 loaded nets have no or partial parasitics (unrouted or open?): clock_local_0, ...
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row solent_pb:electrical: remove the row
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.20535 ns, u_rb_merge.pair_rdata[13] to u_rb_merge.centre_rdata[13]; 981 of 20524 endpoints miss, by 39.74 ns in all
         fail hold/func/FF: -0.026024 ns, u_event_return.stage[0][2] to u_telem_out.west_depth[61] SI; 54 of 20519 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.058391 ns (at most 0.05), u_telem_out.tel_depth[7] at 0.3598, mean 0.4182; 55 of 1870 port registers over
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          20 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 2 more: no [[timing.port]] gives input_ns
   SIGNOFF FAIL solent_pb (not signed off): 3 passed; failed: parasitics, electrical, sdc; open: slack, clocks

The 95 nets without parasitics are the spine, row, feed and local-gate nets
that the clock script made, each named as the buffer that drives it. The
flow's own timer read them, but sign-off's timer did not, so its slack was
computed with those clock wires ideal. The script now gives every net a name
of its own (suffix ``_out``). reg_clk now has its tree, and nothing fails
under the electrical row, which has been removed. The port skew and the scan
inputs' functional input delay, for which the limits give no budget, were
not worked on. The run took 44 minutes, most of it in the clock audit.

Rebuilt with the nets renamed
-----------------------------

The layout was then built again from synthesis with the renamed nets, on 4
threads and with the allocator's RTL as it stood in the work tree, so the
two builds differ in more than the names. The rebuild is the database now in
the build folder. Sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Rebuild
   * - Partition pins, SS and FF routed
     - 425 to 473 ps, 230 to 270 ps
     - 406 to 433 ps, 219 to 240 ps
   * - Insertion to partition flops, SS routed (flat)
     - 767.9 ps
     - 744.6 ps
   * - Top registers, SS routed
     - 668 to 858 ps
     - 651 to 804 ps (98% within 655 to 772 ps)
   * - Hold buffers after the tree's repair, and routed
     - 12,201 and 30,288
     - 12,222 and 23,691
   * - Placed cells, and buffers and inverters among them
     - 101,979 and 80,995
     - 94,831 and 73,845
   * - Routed SS setup WNS, TNS
     - -73.6 ps, -89.2 ns
     - -43.7 ps, -18.2 ns
   * - Routed hold WNS at SS and FF
     - +25.2 ps, +9.1 ps
     - +28.3 ps, +5.0 ps
   * - Global route overflow, first and last
     - 296,261, then 15 tracks on 12 edges
     - 316,362, then 11 tracks on 8 edges

Router faults were 0 in both. The clock check still fails on both counts
(insertion 744.6 ps, largest skew 421.1 ps at a root gate's enable).
