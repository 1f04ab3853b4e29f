r023: whole sign-off of the top
===============================

The top of commit 434c6b4 (record r022) was signed off by one whole run of
the sign-off command on its routed GDS, in both modes, with ``--record``, at
twelve cores, from 05:46 to 08:26 (160 minutes). The partition's report that
its levels check reads is run r018's, on the same partition GDS and RTL; run
r024 repeated it with the same result::

   signoff run signoff/solent_pb.toml -j 12 --record --out build/signoff/solent_pb
   SIGNOFF PASS solent_pb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r019 (whole run)
     - r020 (timing alone)
     - This run
   * - Setup at SS
     - -10.8 ps
     - -6.9 ps
     - +5.1 ps (``u_telem_out.west_depth[54]`` to ``tel_depth[54]``)
   * - Hold at FF
     - -5.2 ps
     - -4.8 ps
     - +10.2 ps (+10.8 ps at SS)
   * - Port registers against their mean arrival (at most 50 ps)
     - 38.5 ps
     - not run
     - 33.9 ps at SS; mean 656.5 ps (SS), 503.1 ps (TT), 409.8 ps (FF)
   * - Static IR drop (at most 2%)
     - 1.05% VDD, 1.89% VSS
     - not run
     - 1.14% VDD, 1.89% VSS (13.2 mV)
   * - DRC
     - no marker beyond the stock classes
     - not run
     - no violation beyond the 302,378 stock markers, 875 windows
   * - Coverage; mutants caught
     - over 99%
     - not run
     - 99.8% lines, 99.2% branches; 90.0% (80.0% of control mutants)
   * - Placed cells; synthesized
     - 78,418; 28,284
     - 78,690
     - 73,066; 28,278 counted by sign-off
   * - Power at TT, with the six partitions
     - 415.3 mW
     - not run
     - 416.1 mW

Every check that applies passed: lock, size, design, structure, bench,
crossings, equivalence, coverage, rtl, gate-level simulation, placement,
parasitics, electrical limits, slack, corners, mutants, power, grid, LVS,
macros, IR drop, exceptions, clocks, constraints, SDC, routing, DRC, levels
and goals. Nothing in ``signoff/pending`` is keyed to sign-off now. The
project's own checks (``make checks`` on the same layouts) pass but for the
clock-tree check, whose insertion delay (737.3 ps) and register skew
(141.6 ps) stay open as listed rows.

Under the updated kit, before any change, the same layout misses setup by
9.4 ps on three ends (``u_rb_merge.half_rdata`` to ``centre_rdata``, TNS
-17.9 ps) and keeps +9.3 ps of hold at FF; its latest register is 2.8 ps
later (``signoff/solent_pb_eco.toml``, timing checks alone). The kit-update
ECO recovers it (record r025).
