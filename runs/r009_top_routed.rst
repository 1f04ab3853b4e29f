r009: top routed to GDS
=======================

With the broadcast on M4 to M7 and 30% of every layer held back in the
global route (r008), the top routed clean. The first global route started at
253,978 tracks of overflow and ended with 3 edges short by 8 tracks, with M4
at 41.6% and M6 at 43.2% of their derated tracks. The detailed route took 55 s
and left no fault, and the routed repair's own detailed route none either::

   [INFO DRT-0199]   Number of violations = 0.
   eco: before ss setup WNS -175.9 ps, TNS -205037.8 ps, hold WNS -162.6 ps
   eco: after ss setup WNS -29.3 ps, TNS -601.6 ps, hold WNS 11.4 ps
   timing: ss setup WNS -30.3 ps, TNS -836.8 ps, hold WNS 11.6 ps, TNS 0.0 ps
   timing: ff setup WNS 185.0 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps

``make handoff-solent_pb`` took 10 minutes from synthesis: global placement
46 s, clock tree 92 s, repair 34 s, global route with its repair 141 s,
detailed route 55 s, extraction 10 s, routed repair 62 s, fill 8 s, final 6 s,
GDS 60 s and the three views about 30 s each. The GDS holds the top's DEF,
the kit's RVT and LVT cells and the partition's own GDS (215 cells, the
partition's SRAMs empty as in the partition's GDS).

.. list-table::
   :header-rows: 1

   * - Figure
     - r007 (global route)
     - Routed
   * - SS setup WNS, TNS
     - -245.7 ps, -62.7 ns
     - -30.3 ps, -0.84 ns
   * - Hold WNS at SS and FF
     - -151.8 ps, -118.4 ps
     - +11.6 ps, +3.1 ps
   * - Router faults
     - 552,279 (r008)
     - 0
   * - Placed cells (fill, decap and taps aside)
     - about 75,000
     - 124,588 (103,572 buffers and inverters)
   * - Cell area
     -
     - 14,279 um2

The layout is far from its targets in size. Hold repair put in about 36,500
buffers (14,093 behind the tree, 2,864 and 19,590 on the global route, 670
after routing), each time up to its own limit, and the global route's slew
repair another 14,072 repeaters on the broadcast, which now runs partly on M4.
The root cause of the hold count is the spread of clock arrival between the
groups of registers: the six partition pins arrive from 695 to 786 ps, the
boundary registers and the top's trunk near 1,110 ps, and the root gates'
control registers at 733 ps, against an insertion target of 595 ps.

The routed limits report shows one fault class. reg_clk got no tree, since
only core_clk nets were listed to the tree builder, and its 140 flops sit on
the port net with 352 ps of slew against the 320 ps limit. The clock tree
script now lists the reg_clk net as well. That change has not been run, so
the database above predates it.

Not run: sign-off of any group. Other engineers' sign-off runs (the
partition's and the top's bench and mutants) held the machine while this
run finished, and the rule of one sign-off at a time was kept. IR drop was
not computed either (no flow step for it, and sign-off's ir group did not run).
