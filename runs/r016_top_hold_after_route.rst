r016: top hold repair moved to the global route
===============================================

The routed top of r011 held 94,831 cells, of which 23,691 were hold buffers
and 33,213 were buffers that the repairs had put in for slew, load and wire
length. Two causes were found on that layout.

Most hold buffers (about 13,500) sat on the fabric inputs, up to eleven on a
bit, although the routed layout had 87 ps of hold to spare at FF and 212 ps at
SS on such a path::

   fab3_data[100] to u_fab_in3.cell_data[100]$_DFF_P_/D, routed
   FF hold slack  +87.1 ps   (11 hold buffers, 174 ps of delay)
   SS hold slack +211.6 ps

They were put in behind the clock tree, on placement estimates, where the
local gates' branches read up to 70 ps later at FF than once routed, and the
repair also padded ends that met their margin narrowly (2,830 buffers for 2
failing ends in the routed repair). The other large share came from the
router's crosstalk cures: 12,114 buffers at the global route on nets into or
over partitions, which no limit asks for.

Changes, all in one run (commit d18e540 with the changes that landed as
f138d12 and ca5f8ca, except the centre column's tap and the scan order):

- no hold repair behind the clock tree; hold is repaired at the global route
  and on the routed database, and only at ends that miss the margin
- the crosstalk cures are off
- the reset and scan inputs are repaired for hold as the shift constraints time
  them, which r014 missed by 63.9 ps at the core reset's synchronizer
- stitching removes the tie buffers that the scan outputs left behind, whose
  nets kept the ports' names and read as second drivers in sign-off

.. list-table::
   :header-rows: 1

   * - Figure
     - r011 rebuild
     - This run
   * - Placed cells (fill, decap and taps aside)
     - 94,831
     - 77,545
   * - Buffers and inverters
     - 73,845
     - 56,198
   * - Hold buffers
     - 23,691
     - 10,225
   * - Routed SS setup WNS, TNS (flow)
     - -44.9 ps, -18.1 ns
     - -194.4 ps, -9.1 ns
   * - Failing setup endpoints at SS
     - 908
     - 211
   * - Routed hold WNS at SS and FF
     - +28.3 ps, +4.9 ps
     - +17.1 ps, +2.7 ps
   * - Global route overflow, first and last
     - 316,362, then 11 tracks
     - 393,296, then 15 tracks on 12 edges
   * - Router faults
     - 0
     - 0

The fabric inputs now meet setup. The 211 ends that still fail are control
paths that cross the strip in one cycle, with the worst from the gate
configuration pipe at the centre to the counter of partition 0's root gate::

   u_gate_config.stage[1][12] to g_port[0].u_gate_ctrl.open   -227.5 ps
   u_rb_merge.pair_rdata[2] to u_rb_merge.centre_rdata[2]      -175.0 ps
   u_rst.reset_centre to g_link[0].u_xbar_centre.centre_ok     -135.0 ps
   g_link[*].u_xbar_centre.centre_data to u_xbar_out.enq_data  -128.0 ps (92 ends)

The launch at the centre is clocked at 756 ps and the counter, on the tap
ahead of its gate, at 550 ps, and the data path crosses 520 um. These paths
were pipelined in the RTL for the next run (r017). The structure, equivalence,
crossings and LVS groups of sign-off ran on this layout
(``--only structure,equiv,crossings,lvs``). Structure passed with the two byte
address bits listed, and crossings passed once the reset entry for the shift
mode, which matched nothing, was removed. Equivalence stopped on a trial entry
that listed the partitions' scan inputs as inserted ports, which the
configuration takes only for the top's own ports. The whole run of r015 had
shown those 24 scan inputs as differing from the synthesized netlist, since
stitching rewires them, and the next run's scan order removes the difference.
