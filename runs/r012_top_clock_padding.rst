r012: padding every group to the latest one
===========================================

The spine of r011 left the top's registers spread from 648 to 807 ps after
the tree, because delay can only be added in front of a group and a few
groups came out late (the lowest row of taps 1 to 3). This run tried the
opposite balance on the same placement: every root gate was delayed until
its partition's flops (pin plus 280 ps) met the latest group, and every
other group was delayed to that time. It was judged after the tree and its
first repair, and was not routed.

::

   clock: latest group at 806.5 ps
   clock: core_clk registers of the top, arrival 783.8 to 868.6 ps
   repair: ss setup WNS -361.5 ps, TNS -35927.5 ps, hold WNS -34.7 ps
   repair: ff setup WNS 28.6 ps, TNS 0.0 ps, hold WNS -41.2 ps
   [INFO RSZ-0046] Found 3173 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15029 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (tree and first repair)
     - r011
     - This run
   * - Top registers at SS
     - 648 to 807 ps
     - 784 to 869 ps
   * - Partition flops at SS (pin plus 280 ps)
     - 662 to 668 ps
     - about 806 ps
   * - Delay buffers in the tree
     - 430
     - 988
   * - Hold endpoints at FF before repair
     - 2,499
     - 3,173
   * - Hold buffers
     - 12,201
     - 15,255, hold still missed by 41 ps at FF
   * - SS setup WNS, TNS
     - -356.0 ps, -45.8 ns
     - -361.5 ps, -35.9 ns

The spread at SS halved, but hold at FF got worse. The padding is made of
BUFx12 stages on short wires, while the spine and the feeds are mostly wire,
and the two scale differently from SS to FF, so the more padding a group
carries the further it moves from the others at FF. Groups balanced with
delay buffers at SS alone cannot hold the fast corner, and the insertion rose
by 140 ps. The script went back to the balance of r011, and a fix has to
shorten the late groups instead (feeds next to their trees, or a tree built
for each group's own place), with the balance checked at both corners.

A second trial on the same placement kept the balance of r011 but aimed the
local gates of the fabric pin registers 40 ps early, since the fabric inputs
took most of the hold buffers there. The fabric groups came out 613 to
658 ps against targets near 665 ps, and the first repair put in 10,185 hold
buffers (2,334 endpoints at FF, hold met at +5.1 ps), a sixth fewer than
r011, with setup at SS unchanged (-343.0 ps). It is not in the script, since
a change of that size does not close the cell count, and it was not routed.
