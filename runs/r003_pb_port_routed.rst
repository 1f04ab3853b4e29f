r003: partition routed, timing and layout checks
================================================

``make handoff-pb_port`` now takes the partition past the clock tree to GDS
and the hand-off views. Timing repair after the tree loads SS and FF together,
so setup is repaired at SS and hold at FF in one pass. Routing, the routed
repair, fill, extraction, views and GDS follow as stages of their own. From a
clean build the flow takes about two minutes at six threads, most of it in the
repair after the tree (29 s), the global route with its repair (16 s) and the
detailed route (10 s).

Two stages stopped on the way. The detailed route found no access to 502 pins
of the link and descriptor RAMs::

   [ERROR DRT-0073] No access point for u_desc.g_ram\[0\].u_ram.u_macro/rd_out[0]
   (fakeram_256x64). 502 pins have none (fakeram7_256x32/addr_in[0] FN: 4, ...

The small RAMs stood on a row but off the M4 track grid, so their pins lay
between tracks. The macro script now raises each macro to the first row on
which its pins' centres sit on their layer's tracks (every 2.16 um, the
common multiple of the 0.27 um row and the 0.048 um M4 pitch), so the RAMs
moved from y 131.52 to 131.76 um and the data row stayed where it was. Fill
then stopped with ``DPL-0050 No fillers found for LVTN``, because only RVT
fillers were listed, and the LVT flavours were added.

A trial with ``SETUP_SLACK_MARGIN`` at 50 ps, the setup margin that the plan
asks for at freeze, left the repaired placement at -26.6 ps at SS (TNS
-367 ps) and the global route at +5.6 ps, against +3.3 ps and +19.0 ps with no
margin, so the margin stays at 0. The worst routed path is the link loop into
another link RAM's write data (+23.4 ps in the flow). About 30 ps of it is the
5% derate on the 300 ps of clock insertion that the launching and capturing
RAMs do not share, not skew between the RAMs, whose clock pins arrive within
9 ps of each other at SS.

The routed database was then judged by sign-off in two groups, each passing::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: period_ns=1 setup_slack_ns=0.025801 hold_slack_ns=0.008146
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=37118 core_area_um2=35472 cell_area_um2=5366.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (r002)
     - Routed
   * - Setup WNS at SS (ps)
     - +3.5
     - +25.8
   * - Setup WNS at FF (ps)
     - not timed
     - +243.5
   * - Hold WNS at SS (ps)
     - +10.5
     - +31.7
   * - Hold WNS at FF (ps)
     - not timed
     - +8.1
   * - Clock insertion at SS, mean (ps)
     - not measured
     - 274
   * - Global route overflow
     - 1 track (trial route)
     - 0
   * - Router violations
     - not routed
     - 0
   * - Standard cells (without taps and fill)
     - 34,716
     - 36,564
   * - Utilization
     - 54.3%
     - 55.2%

Routed figures are sign-off's, from its own extraction, with the SRAMs timed
by their typical views, so every path through a RAM is an estimate. The
antenna check does not apply, because the kit's LEF has no antenna rules. The
setup slack stays well short of the 50 ps margin that the plan asks for at
freeze. IR drop, power, DRC and LVS are judged in r006.
