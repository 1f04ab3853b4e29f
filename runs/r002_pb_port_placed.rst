r002: partition placed with four classes
========================================

``make flow-pb_port`` took the partition at ``NUM_CLASSES`` = 4 from synthesis
through floorplan, scan swap and stitching, placement, clock tree with timing
repair, views and picture in about two minutes at six threads. Timing is from
placement parasitics after the clock tree, at SS with 5% derates and 30 ps of
setup and 8 ps of hold uncertainty. The fast corner and the scan-shift mode
were not timed in this run.

::

   report: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 10.5 ps
   report: link loop slack 10.1 ps, u_store.g_bank[3].u_link.u_macro/rd_out[5]
           to u_store.g_bank[0].u_link.u_macro/addr_in[5]
   report: Design area 19387 um^2 55% utilization.
   [INFO DPL-0009] Utilization: 54.3%

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight classes (first trial)
     - Four classes
   * - Placed standard cells
     - 40,092
     - 34,716
   * - Die (um)
     - 196.5 x 196.6
     - 194.7 x 190.6
   * - Setup WNS at SS (ps)
     - +3.0
     - +3.5
   * - Hold WNS at SS (ps)
     - +10.0
     - +10.5
   * - Link loop slack (ps)
     - +16.3
     - +10.1

The link loop, from a link RAM's read data through the SEC-DED correction and
the pending-write bypass to a cell RAM's address pin, fits in one cycle, so the
plan's fallback (raw link with a cancelled read) is not needed. The equivalence
check of the synthesized netlist against the RTL ended with exit 0. IR drop,
routing and the fast corner are not yet run.
