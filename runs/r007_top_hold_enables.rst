r007: top hold, local gates and root-gate enables
=================================================

The first repair behind the tree (r005) stopped at its buffer limit with
12,829 hold endpoints. A count of the failing endpoints by kind on the tree's
database showed three causes::

   HOLD 12180 failing
   HOLD 2574 scan_en -> g_port[] SE
   HOLD 1662 scan_en -> g_link[] SE
   HOLD 900 scan_en -> u_alloc SE
   HOLD 256 fab2_data[] -> u_fab_in2 D

Most were ``scan_en`` into the SE pins. The layout leaves ``scan_en`` free so
that shift paths get hold repair, with an input delay of 0 on the ideal edge,
while the top's registers are clocked about 900 ps later. Both sign-off modes
hold ``scan_en`` by case analysis, so its own paths are now left untimed in
the top's layout scripts (``flow/solent_pb/scan_enable.tcl``, sourced after
the constraints). The shift paths through SI are still timed and repaired.

The fabric inputs failed next. The 12 local gates of the ungated trunk
(link pin data and centre data) had subtrees that the tree builder did not
balance against the ungated branch, so their 3,200 registers were clocked up
to 300 ps after the rest, and the input budgets count from the mean. Each
local gate is now taken off the tree and fed from the trunk's root by its own
chain of trunk buffers, then padded with delay buffers until its registers
meet the ungated ones (within 16 ps of 717.6 ps in this run). The scan chains
keep each synchronizer's second stage right behind its first, so that the
first stage drives nothing else in the chain.

The worst setup path on the global route was then the root gates' enable::

   g_port[5].u_gate_ctrl.u_root_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)  922.39 1228.31 -305.92

The gates at the entry are clocked at 22 ps and their control registers on
the top's trunk at 1,064 ps. The control registers (78 flops) now have their
own buffer, fed from the gates' clock and delayed to a period less 300 ps
after it (733 ps in this run), which leaves 300 ps for the enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - r005
     - This run
   * - Hold endpoints before repair
     - 12,829
     - 5,361
   * - Hold buffers put in behind the tree
     - 15,139 (limit reached)
     - 13,507 (limit reached)
   * - Spread of the top's own registers
     - 301 ps
     - 120 ps (1,083.7 to 1,203.1 ps)
   * - Global route, SS setup WNS and TNS
     - -183.0 ps, -435 ns
     - -245.7 ps, -62.7 ns
   * - Global route, hold WNS at SS and FF
     - -260.3 ps, -147.7 ps
     - -151.8 ps, -118.4 ps

Hold is still not met, and the hold repair still reaches its buffer limit.
The boundary registers of the six partitions spread from 977 to 1,077 ps
because each tap's subtree comes out 290 to 330 ps deep, and the top's
registers are padded to their mean, which raised the top's clock to about
1,100 ps. The remaining setup misses are the broadcast into ``enq_data``
(-228 ps, eight repeaters sized down to BUFx2 at 100 ps a stage) and the
register bus merge (-214 ps, 16 stages), which the RTL is changing. Setup
repairs now keep BUFx2 and BUFx3 off the long nets, and only hold repair
uses them.
