r006: partition power, IR drop, DRC and LVS
===========================================

The routed partition of r003 was judged for power and static IR drop, then by
the layout decks. The partition's supply pins are its M6 straps, and the top
feeds them through M7 straps 10.8 um apart, so sign-off is given that feed as
``power.sources``: one point where each M7 strap crosses an M6 strap of its
rail, 630 for each rail. Feeding the whole length of every M6 pin would hide
the drop along the straps between the top's vias.

The first run stopped before any drop was computed::

   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M6', 5.4, 2.673] lies on no wire of VDD

The grid lays VSS on the lower strap of each M6 pair (y 2.673 um) and VDD on
the upper one (3.057 um), the reverse of what the feed points assumed. With
the rails swapped the drop is well inside the partition's 1% share::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 630 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: power_mw=59.656 ir_drop_pct=0.41 drc_violations=0 drc_stock_markers=27187

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Feed points corrected
   * - Static IR drop, VDD
     - not computed
     - 0.41% (2.87 mV at 0.7 V)
   * - Static IR drop, VSS
     - not computed
     - 0.40% (2.83 mV)
   * - Power at TT (mW)
     - 60.2
     - 59.7
   * - of which SRAMs (mW)
     - not reported
     - 51.7
   * - DRC markers beyond a stock block's
     - not run
     - 0
   * - LVS items failing
     - not run
     - 0

Power comes from the bench's workload run on the final netlist, without cell
delays, so glitch power is left out. The SRAM power is the figure that the
specification gives each macro for IR analysis together with what their
Liberty states, so power and drop are estimates. The fakerams have no layout,
so LVS takes them as black boxes by their LEF pins, and ASAP7 has no LVS deck,
so no device was extracted: the check traced the GDS's metal and vias to the
cells' pins. DRC ran on 80 of the die's 10 um windows, as the check does on a
die of this size. The function group (bench, mutants, gate simulation and
coverage) and the logic group were not run.
