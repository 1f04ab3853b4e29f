r001: first synthesis and the number of classes
===============================================

The partition was synthesized at the slow corner with every register kept,
once for each of four, six and eight classes (``NUM_CLASSES``), from the RTL
of commit 221f95b and the flow's synthesis script with the parameter set on
the command line. The top was synthesized flat, with the partitions as black
boxes, in a separate run of the same day.

.. list-table::
   :header-rows: 1

   * - Level
     - Classes
     - Cells
     - Area (um2, macros included)
     - Synthesis WNS (ps)
   * - ``pb_port``
     - 8
     - 35,818
     - 18,720
     - -55
   * - ``pb_port``
     - 6
     - 33,115
     - 18,368
     - -59
   * - ``pb_port``
     - 4
     - 30,647
     - 18,016
     - -62
   * - ``solent_pb``
     - --
     - 22,788
     - 3,605
     - --

The plan estimated 22,000 cells a partition and 18,000 for the top logic,
about 150,000 placed in all. Every setting is over that, because most of the
partition does not scale with the classes: the four bank bitmaps with their
next-free search, the descriptor store and the cell datapath take about 19,000
cells, and the telemetry counters and register slave another 10,000, of which
the per-class share is small. Four classes come nearest both estimates, so
``NUM_CLASSES`` is set to 4. With the top's 22,788 cells before repeaters, the
block then holds about 6 x 34,700 + 23,000 = 231,000 placed cells, well under
the ceilings of 44,000 a partition and 36,000 for the top but over the plan's
estimate, which is recorded as an open point.

The synthesis WNS is the tool's own estimate with ideal clocks and is not used
for decisions. Placed timing is in r002.
