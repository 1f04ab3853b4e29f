r034: release 1.4, the kit-update partition with SLVT and the top's local gates
================================================================================

Release 1.3 (record r033) left two sign-off misses. After the kit-update ECO
the partition missed setup by 4.9 ps at SS on its link loop, and the top's
run failed on the minimum period that the partition's view carries. The
frozen top's port registers sat up to 50.8 ps from their mean clock arrival
at TT, against 50 ps. Both are closed in this release, and a whole
``make signoff`` from one commit gives SIGNOFF PASS at every level.

Partition after the kit update
------------------------------

The worst path of the kit-update partition runs from a link RAM's read data
(240 ps clock to output at SS) through about 20 cells of the free list's
next-pointer logic to another bank's link RAM write data (50 ps setup):

.. code-block:: text

   Startpoint: u_store.g_bank[0].u_link.u_macro (core_clk)
   Endpoint: u_store.g_bank[3].u_link.u_macro (core_clk)
     301.8  ^ u_store.g_bank[0].u_link.u_macro/clk
     541.6  ^ u_store.g_bank[0].u_link.u_macro/rd_out[5]
     ...    remap9387_kit_1 (NAND2x2), remap7508_kit_1 (OA22x2), XNOR2, XOR2, AO32, OR2x6, ...
    1192.3  ^ u_store.g_bank[3].u_link.u_macro/wd_in[14]
      -4.3    slack (VIOLATED)

The repair of record r033 sized every cell it could within RVT and LVT.
Its log showed ``0 VT`` swaps, and its SLVT Liberty was not loaded. Two
changes let the partition's ECO place SLVT cells (commits 8c56581 and
62c8973). The updated kit is derived for SLVT as well. The ECO adds the
SLVT LEF to the frozen database, which holds only the RVT and LVT
libraries, so that SLVT masters exist for the repair's swaps. The partition's
setup margin becomes 5 ps, as at the top. The top keeps RVT and LVT.

A first trial loaded the SLVT Liberty without the LEF: the repair still
swapped nothing, and a scripted swap failed with ``STA-0100`` (no master).
With the LEF added, trials on the routed database of commit d540c8a gave:

.. list-table::
   :header-rows: 1

   * - Setup margin
     - After sizing and swaps
     - After the reroute (SS setup, FF hold)
     - Cells changed in repair
   * - none
     - +0.3 ps
     - -0.1 ps, +10.3 ps
     - 12
   * - 5 ps
     - +7.8 ps
     - +7.4 ps, +10.5 ps
     - 15

The 5 ps trial placed 14 SLVT cells on the link loop (AND2, AO21, AO22,
AO32, AO221, NAND2, OAI21, OR2, XNOR2). The frozen partition and its flow
are unchanged.

Top port skew
-------------

On the frozen top of record r033 the six fabric links' data registers
(behind one local clock gate a link) arrived at SS, with derate:

.. list-table::
   :header-rows: 1

   * - Link
     - Gate to registers, r033
     - Registers, r033
     - Registers, this release
   * - 0
     - 112 ps
     - 673 ps
     - 699 ps
   * - 1
     - 108 ps
     - 723 ps
     - 727 ps
   * - 2
     - 204 ps
     - 768 ps
     - 730 ps
   * - 3
     - 184 ps
     - 760 ps
     - 732 ps
   * - 4
     - 101 ps
     - 717 ps
     - 718 ps
   * - 5
     - 114 ps
     - 679 ps
     - 697 ps

Placement had left the gates of links 2 and 3 at one end of their rows of
data registers, which spread over 170 um (x 438 to 607 um and 659 to
823 um), while the other links' rows span 30 to 75 um. Their trees were
90 ps deeper. The padding of the clock step delays a group that arrives
early but cannot take back a late one. The top's clock step now places each
local gate at the centre of its registers before the trees are built
(commit 63d1894). At placement every local group then reaches its target
within 11 ps, where link 2's group was 63 ps over it and link 3's 51 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
f2b8e47 from 00:04, with the build folder a link to an empty folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS, hold at FF
   * - ``signoff/pb_port.toml``
     - SIGNOFF PASS, 27 passed
     - +31.6 ps, +9.5 ps
   * - ``signoff/solent_pb.toml``
     - SIGNOFF PASS, 28 passed
     - +14.8 ps, +8.2 ps
   * - ``signoff/pb_port_eco.toml``
     - SIGNOFF PASS, 28 passed
     - +7.5 ps, +10.5 ps
   * - ``signoff/solent_pb_eco.toml``
     - SIGNOFF PASS, 29 passed
     - +9.0 ps, +8.7 ps; the partition's minimum period +6.8 ps

.. code-block:: text

   port_skew/func/SS/core_clk pass 0.024441 ns (at most 0.05), u_fab_in5.valid_pin$_SDFF_PP0_/CLK at 0.646, mean 0.6704; 0 of 1866 port registers over
   port_skew/func/TT/core_clk pass 0.018224 ns (at most 0.05), u_fab_in1.port_pin[1]$_DFF_P_/CLK at 0.4952, mean 0.5135; 0 of 1866 port registers over
   port_skew/func/FF/core_clk pass 0.023541 ns (at most 0.05), u_fab_in1.port_pin[1]$_DFF_P_/CLK at 0.3945, mean 0.418; 0 of 1866 port registers over
   SIGNOFF PASS pb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solent_pb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pb_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solent_pb_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Other figures of the frozen runs: IR drop 0.45% at the partition and 1.95%
at the top, DRC no marker beyond the stock classes, 31,969 and 30,622
synthesized cells, 38,336 and 76,093 placed (77,746 in record r033).
After the ECO the partition's IR drop is 0.45% and the top's 1.96%, DRC has
no marker beyond the stock classes at either level, the top's port skew is
25.4 ps at SS, 19.7 ps at TT and 24.7 ps at FF, and 38,821 and 76,306 cells
are placed. Mutants: 100% and 90% caught at the partition, 90% and 85% at
the top, on both builds. The mean clock arrival at the top's ``core_clk``
port registers is 670.4, 513.5 and 418.0 ps at SS, TT and FF (675.1, 517.0
and 420.8 ps after the ECO), and at its ``reg_clk`` port registers 97.0,
67.7 and 51.3 ps.

The run wrote the figures of all four runs into ``runs/signoff.csv``. After
the four sign-off runs the disk filled while the project's
checks of the kit-update build ran, so its idle-power and two scan-shift
checks stopped on ``No space left on device`` and the banned-instance count
of the top and the change count did not run. Those checks and counts ran
again in the same checkout, on the same layouts, once space was freed
(``make -k checks-eco count-banned count-changed``, 03:01 to 03:10).

Project checks
--------------

Frozen build, then kit-update build, from the same clean checkout:

.. code-block:: text

   reset_x: PASS, 140 control outputs known (RTL and netlist)
   slvt_share: PASS, SLVT share 0.0% (both levels)        (ECO partition 14 of 38,821 cells)
   utilization: PASS, 54.9% (52 to 58%)                     (ECO 56.0%)
   channels: PASS, widest channel 11.772 um (at most 12 um)
   clock_tree: FAIL, insertion delay 745.1 ps, register skew 138.3 ps   (ECO 747.2 ps, 137.9 ps)
   hold_buffers: PASS, 9829 hold buffers, fabric 6329, scan 1337, boundary 190, other 1973
   flat_timing: PASS, func SS: setup WNS 11.7 ps, hold WNS 11.2 ps    (ECO +4.6 ps, +13.3 ps)
   flat_timing: PASS, func FF: setup WNS 311.0 ps, hold WNS 6.0 ps    (ECO +305.2 ps, +7.9 ps)
   idle_power: PASS, idle 12.0001 mW is 5.6% of full load 213.9994 mW (ECO 5.5%, 12.0573 of 218.2201 mW)
   scan_shift: PASS, 7071 flops in 4 chains; 52579 flops in 5 chains (both builds)
   count_changed: 11 of 37857 other instances changed, 0.03%; 3 of 75880, 0.00% (at most 4%)
   count_banned: 479 banned at the partition, 213 at the top, frozen; 0 left after the ECO

The clock-tree check fails on the two targets that stand in
``signoff/pending`` (record r022 and r029 for the attempts). Its register
skew by class also shows the pair out of partition 2 at 108.7 ps and the
pair between partitions 2 and 3 at 100.3 ps, each with 63 to 64 ps of
derate, which the pending row now lists.

CI's test command, ``make ci``, passed its nine steps in 843 s on commit
d12534e from a clean clone with an empty HOME (function checks 179 s and
466 s, placement, equivalence, floorplan and its bad case, early sign-off of
both levels). The package installation of ``.ci/run`` was not repeated.

Not run: a ``signoff run --release``.
