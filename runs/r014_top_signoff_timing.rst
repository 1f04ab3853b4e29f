r014: sign-off timing of the top on the rebuilt spine
=====================================================

The timing group of sign-off ran again on the top's routed database of r011,
rebuilt after the clock nets that the tree script had named after their
drivers were named apart. The partition's views were those of r013. The run
used four threads beside the partition's whole sign-off run.

::

   FAIL  parasitics   3 of 4 items passed
         fail pending/*: nothing fails under the pending row solent_pb:parasitics: remove the row
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer225742/A 0.4002 ns (at most 0.32),
              u_rb_merge.g_boundary[2].u_boundary.stage[0][13]$_SDFF_PP0_/D 0.3205 ns
   OPEN  slack        32 of 36 items passed
         fail setup/func/SS: -0.10114 ns, scan_in[1] to u_telem_out.east_depth[60]$_DFF_P_/SI;
              915 of 20524 endpoints miss, by 17.61 ns in all
         fail hold/scan_shift/SS: -0.063923 ns, core_rst_n to u_rst.u_core_sync.stage1$_DFF_P_/D
   PASS  corners      11 of 11 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First spine build (r011)
     - Rebuilt spine (this run)
   * - Clock nets without parasitics
     - 95
     - 0
   * - Setup WNS at SS, func (ps)
     - -205.4
     - -101.1
   * - Failing setup endpoints
     - 981
     - 915
   * - Hold WNS (ps)
     - -26.0 at FF on 54 scan links
     - -63.9 in scan shift at SS, one reset input

All clock nets now carry parasitics, so the row for them is removed. The
worst setup path starts at ``scan_in[1]``, which the functional constraints
time with an input delay of 0 into a scan input; most of the 915 endpoints
are the fabric inputs and the register bus, as in r011. The slew misses sit on
one repair buffer and one register of the ``rb_`` merge. The hold miss in
scan shift is the core reset pin into its synchronizer's first stage. The
clocks, sdc, constrained and exceptions items of this run are noted in the
pending list as they ended.
