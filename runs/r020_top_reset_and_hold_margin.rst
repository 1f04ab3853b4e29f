r020: reset input delay and routed hold margin of the top
=========================================================

The sign-off timing of r019 left three small misses on the top::

   fail setup/func/SS: -0.010775 ns, core_rst_n to u_rst.u_core_sync.stage1$_DFF_P_/D
   fail hold/func/FF: -0.005224 ns, u_rb_fanout.lane_wdata[172]$_DFF_P_/QN to
        u_rb_fanout.lane_addr[38]$_DFF_P_/SI; 11 of 21652 endpoints miss
   (the same 11 in scan shift at FF)

The first came from the functional constraints. For r016 the reset inputs had
been given their input delay from the mean clock arrival, so that the layout
could repair their hold as the shift constraints time it. But the mean arrival
(about 700 ps at SS) then counts into the reset's maximum delay of one period,
which leaves about 300 ps for the path and its hold buffers. The functional
constraints now time the reset inputs from an ideal edge again, as an
asynchronous input should be, and only the layout's own session moves their
input delay to the mean arrival before it repairs hold.

The second is a margin. The routed repair aimed hold at a quarter of the
10 ps margin of the placed stages, and sign-off read these scan links 8 ps
worse at FF than the flow. It now aims at the full margin.

The top was built again from synthesis with both changes (commit 208f39d),
at six threads, and checked with sign-off's timing checks alone
(``--only slack,electrical``) and the project's flat timing. The whole run of
r019 stays on the layout before these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r019
     - This run
   * - Flow, routed SS setup WNS; FF hold WNS
     - -0.1 ps; +2.6 ps
     - +0.5 ps; +10.1 ps
   * - Sign-off setup at SS (func)
     - -10.8 ps, 2 ends (reset synchronizer)
     - -6.9 ps, 3 ends (crossbar broadcast)
   * - Sign-off hold at FF (func and shift)
     - -5.2 ps, 11 ends
     - -4.8 ps, 5 ends
   * - Electrical
     - pass
     - pass
   * - Flat timing, worst setup at SS; hold at FF
     - -0.4 ps; -0.8 ps
     - +0.1 ps; +2.0 ps (all four runs pass)
   * - Insertion delay, largest skew (clock-tree check)
     - 729.1 ps, 455.8 ps
     - 729.0 ps, 455.8 ps
   * - Placed cells, hold buffers
     - 78,418, 10,782
     - 78,690, 11,054

The worst setup is now three ends of the crossbar broadcast
(``g_link[2].u_xbar_centre.centre_data[37]`` to
``g_port[1].u_xbar_out.enq_data[37]``, -6.9 ps). The hold misses are the same
scan links between the register bus's lane registers, now 4.8 ps short: the
flow reads them with 10 ps to spare at FF and sign-off 15 ps worse. Both are
left for a scripted repair on the routed database with sign-off's own
parasitics, as the next step.
