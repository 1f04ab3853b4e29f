r035: release 1.5, the top's clock spine spaced by its coupling
================================================================

On the layout of release 1.4 (record r034) the project's clock-tree check
put the latest partition flop at 745.1 ps on the frozen build and 747.2 ps
after the kit-update ECO, past the 737.3 and 735.9 ps listed for the layout
of releases 1.0 to 1.2. This release finds the cause in the top's clock
spine, mends it on every tap, lays the top out again on both builds and
signs off every level and build.

Where the late clock came from
------------------------------

A probe timed the flat design of record r034 at SS with the late derate,
on sign-off's extraction (the inputs of ``check-clock-tree``). All six
partitions have the same tree, and their latest flop is the same register,
``u_desc.front_word[90]``, 285.8 to 286.1 ps after the partition's pin
(clock buffer ``clkbuf_0``), 15.6 ps after its median flop. The partitions
differ only in when their pin is clocked:

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin, r034
     - Latest flop, r034
     - Pin, this release
     - Latest flop, this release
   * - 0
     - 436.8 ps
     - 722.9 ps
     - 431.2 ps
     - 717.3 ps
   * - 1
     - 446.1 ps
     - 731.9 ps
     - 437.3 ps
     - 723.1 ps
   * - 2
     - 459.0 ps
     - 745.1 ps
     - 429.1 ps
     - 715.1 ps
   * - 3
     - 453.3 ps
     - 739.3 ps
     - 436.7 ps
     - 722.8 ps
   * - 4
     - 449.0 ps
     - 735.0 ps
     - 434.4 ps
     - 720.4 ps
   * - 5
     - 443.5 ps
     - 729.6 ps
     - 428.7 ps
     - 714.7 ps

Partition 2's pin came 22.2 ps after partition 0's. The two branches of
the west half have the same buffers, the same wire (208 um, 207 um of it on
M6) and the same loads, but in sign-off's parasitics the branch to
partition 2 carried 34.7 fF against 27.3 fF: 16.3 fF of coupling against
10.1 fF, 1.6 fF of it to the half-run beside which it runs from x 469 to
520 um. Its leaf buffer saw a slew of 194 ps against 149 ps, and the two
stages lost 15.1 and 6.6 ps. The east half showed the same between its
inner and outer branch (partition 3 9.8 ps after partition 5). The spine
had one rule, the least width at twice the least spacing.

The mend
--------

The top's clock step now gives the spine two rules (commit 0dae61d): the
half-runs and the inner branches keep four times the least spacing, and
the outer branches, to partitions 0 and 5, keep twice. The placed tree and
its padding do not change, since the placement estimate has no coupling.
The top flow ran from synthesis on each setting, with the partition of
record r034 unchanged, and ``check-clock-tree`` read each routed layout:

.. list-table::
   :header-rows: 1

   * - Spacing, half-runs and inner / outer branches
     - Partition pins
     - Insertion delay
     - Register skew
   * - 2x / 2x (record r034)
     - 436.8 to 459.0 ps
     - 745.1 ps
     - 138.3 ps
   * - 4x / 4x
     - 407.5 to 436.0 ps
     - 721.7 ps
     - 146.3 ps
   * - 6x / 6x
     - 406.6 to 437.8 ps
     - 723.5 ps
     - 146.4 ps
   * - 4x / 2x
     - 428.1 to 437.8 ps
     - 723.5 ps
     - 123.0 ps
   * - 4x / 3x
     - 428.3 to 438.0 ps
     - 723.8 ps
     - 123.3 ps

With every spine net at four times the spacing, partition 5's branch came
28 ps ahead of the others, and the top's worst pair across the halves
(the centre column on tap 2 to a multiplexer register on tap 5) rose to
146.3 ps. With the outer branches at twice the spacing the pins lie within
10 ps. At four times, the inner branch's coupling fell to 7.9 fF.

That layout reached detailed routing at -0.2 ps of setup at SS, and its
routed repair left it at +7.7 ps in flat timing, against +11.7 ps in
record r034. The worst path ran from ``u_gate_status`` across the die to
``u_reg_core.rdata``, captured 78 ps earlier than it was launched. The
placed and globally routed stages now repair setup to 15 ps (commit
b063a28), which left +27.2 ps at SS and +6.4 ps of hold at FF in flat
timing, 723.1 ps of insertion and 123.2 ps of register skew. The
kit-update ECO of that layout, with the partition's ECO of record r034,
resized nothing: setup +12.4 ps at SS, hold +6.7 ps at FF in its own
timing, 725.6 ps of insertion and 125.1 ps of register skew, 0 of 76,882
other instances changed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
b063a28 from 05:28 to 08:47, with the build folder a link to an empty
folder. Its top layout is the trial layout above, netlist for netlist.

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
     - +37.3 ps, +9.7 ps
   * - ``signoff/pb_port_eco.toml``
     - SIGNOFF PASS, 28 passed
     - +7.5 ps, +10.5 ps
   * - ``signoff/solent_pb_eco.toml``
     - SIGNOFF PASS, 29 passed
     - +22.2 ps, +8.7 ps; the partition's minimum period +6.8 ps

.. code-block:: text

   port_skew/func/SS/core_clk pass 0.020773 ns (at most 0.05), u_fab_in1.cell_data[21]$_DFF_P_/CLK at 0.6739, mean 0.6531; 0 of 1866 port registers over
   port_skew/func/TT/core_clk pass 0.01644 ns (at most 0.05), u_fab_in3.cell_data[252]$_DFF_P_/CLK at 0.5143, mean 0.4978; 0 of 1866 port registers over
   port_skew/func/FF/core_clk pass 0.016827 ns (at most 0.05), u_fab_in1.port_pin[1]$_DFF_P_/CLK at 0.3871, mean 0.404; 0 of 1866 port registers over
   SIGNOFF PASS pb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solent_pb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pb_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solent_pb_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Other figures of the frozen runs: IR drop 0.45% at the partition and 1.95%
at the top, DRC no marker beyond the stock classes, 31,969 and 30,622
synthesized cells, 38,336 and 77,096 placed (76,093 in record r034). After
the ECO the partition's IR drop is 0.45% and the top's 1.96%, DRC has no
marker beyond the stock classes at either level, the top's port skew is
21.1 ps at SS, 16.4 ps at TT and 18.0 ps at FF, and 38,821 and 77,310 cells
are placed. Mutants: 100% and 90% caught at the partition, 90% and 85% at
the top, on both builds. The mean clock arrival at the top's ``core_clk``
port registers is 653.1, 497.8 and 404.0 ps at SS, TT and FF (658.8, 502.2
and 407.5 ps after the ECO), and at its ``reg_clk`` port registers 98.6,
68.6 and 51.9 ps. The run wrote the figures of all four runs into
``runs/signoff.csv``. The partition, frozen and after the ECO, is that of
record r034, figure for figure.

Project checks
--------------

Frozen build, then kit-update build, from the same clean checkout, as the
last step of ``make signoff``:

.. code-block:: text

   reset_x: PASS, 140 control outputs known (RTL and netlist)
   slvt_share: PASS, SLVT share 0.0% (both levels)
   utilization: PASS, 54.9% (52 to 58%)                     (ECO 56.0%)
   channels: PASS, widest channel 11.772 um (at most 12 um)
   clock_tree: FAIL, insertion delay 723.1 ps, register skew 123.2 ps   (ECO 725.6 ps, 125.1 ps)
   hold_buffers: PASS, 10027 hold buffers, fabric 6738, scan 1355, boundary 71, other 1863
   flat_timing: PASS, func SS: setup WNS 27.2 ps, hold WNS 13.5 ps    (ECO +12.4 ps, +14.3 ps)
   flat_timing: PASS, func FF: setup WNS 307.3 ps, hold WNS 6.4 ps    (ECO +298.4 ps, +5.8 ps)
   idle_power: PASS, idle 12.0027 mW is 5.6% of full load 213.3671 mW (ECO 5.5%, 12.0607 of 217.6111 mW)
   scan_shift: PASS, 7071 flops in 4 chains; 52579 flops in 5 chains (both builds)
   count_changed: 11 of 37857 other instances changed, 0.03%; 0 of 76882, 0.00% (at most 4%)
   count_banned: 479 banned at the partition, 214 at the top, frozen; 0 left after the ECO

Against record r034, the clock-tree figures, setup at every level and
build, the port skew, the frozen top's hold and the kit update's change
count improve, and IR drop, utilization and the partition's figures are
unchanged. Three figures do not improve:

* Flat hold at FF after the ECO is +5.8 ps against +7.9 ps. Its worst ends
  are ten of partition 4's MAC data outputs (+5.8 to +6.8 ps), timed against
  the mean clock arrival over all registers of the flat design, which the
  ECO moves 3.7 ps later at FF. The top's own timing of the frozen layout,
  which takes the mean over the top's registers as the constraints intend,
  shows no MAC output among its ten worst hold ends (that of the ECO layout
  was not read so), and sign-off's hold of the ECO top is +8.7 ps, as
  before.
* Idle power reads 5.6% and 5.5% as before, at 5.63% and 5.54% against
  5.61% and 5.53%.
* The top places 1,003 more cells (77,096) and 198 more hold buffers
  (10,027), from the setup repair to 15 ps.

The clock-tree check still fails on the two targets of
``signoff/pending``. Its figures by class: across the halves 123.2 ps (raw
61.5 ps, derate 61.7 ps), one half 100.4 ps, out of partition 2 91.7 ps
(108.7 ps before), between partitions 100.3 ps (the same); after the ECO
125.1, 103.3, 89.3 and 101.4 ps (102.9 ps before between partitions).

Not run: a ``signoff run --release``; the flat timing of the trial layouts
in scan-shift mode.
