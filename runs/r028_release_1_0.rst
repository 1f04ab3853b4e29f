r028: make signoff from a clean checkout of commit bbb22c6
=========================================================

Two clean clones of commit bbb22c6, each with an empty build folder, on a
machine with 15 cores and no other work.

Run A: ``make signoff SIGNOFF_FLAGS=--record``
----------------------------------------------

The whole target ran until the machine was stopped during its sixth step, the
sign-off of the top's ECO build, about five hours in. Its times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Frozen flows of both levels to GDS and views (``flow-pb_port``,
       ``handoff-solent_pb``)
     - 20 min
     - built
   * - ``signoff run signoff/pb_port.toml -j 14 --record``
     - 19 min (1,161 s)
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/solent_pb.toml -j 14 --record``
     - 138 min (DRC 8,301 s, routing 6,330 s, LVS 3,599 s)
     - SIGNOFF PASS, 28 passed
   * - Updated kit, ECO of both levels and their views (``kit``,
       ``kit-eco``, ``eco-views-solent_pb``)
     - 22 min
     - built
   * - ``signoff run signoff/pb_port_eco.toml -j 14 --record``
     - 21 min (1,241 s)
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/solent_pb_eco.toml -j 14 --record``
     - stopped after about 86 min
     - no verdict (see below)
   * - ``make -k checks checks-eco count-banned count-changed``
     - not reached
     - not run

Each run reported its lock check as not applicable, because a clone outside
the project's own folder has no locked copy of the limits to compare.

The frozen builds are the signed-off ones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that ``--record`` wrote for the frozen partition and top, and
for the partition's ECO build, is the one already in ``runs/signoff.csv`` from
runs r024, r023 and r026, so that file did not change: setup +10.7 ps and
hold +10.5 ps at the partition, +5.1 ps and +10.2 ps at the top, +2.2 ps and
+11.6 ps at the partition's ECO build; 30,702 and 28,278 synthesized cells;
62.1 mW, 416.1 mW and 62.2 mW at TT. The rebuilt layouts gave the figures of
the layouts signed off before.

Other figures of the passing runs: IR drop 0.53% at the partition, 1.14% on
VDD and 1.89% on VSS at the top, 0.54% at the partition's ECO build; no DRC
marker beyond the stock classes at any of the three (the top's deck on 875
of 4,375 windows of 10 um); mutants caught 96.7%, 90.0% and 96.7% (control
80%); line coverage 100% and 99.8%.

The ECO build
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Banned instances, frozen to ECO
     - 525 to 0 (476 OAI22x1, 45 AOI22x1, 4 AOI211x1)
     - 203 to 0 (158 OAI22x1, 44 AOI211x1, 1 AOI22x1)
   * - Replacement cells
     - 1,054
     - 406
   * - ECO timing on its own extraction, updated kit: setup at SS; hold at FF
     - +1.6 ps; +11.6 ps
     - +8.7 ps; +9.6 ps
   * - Cells touched by the ECO's repair: setup step; hold step
     - 7; 0
     - 84; 251
   * - Mean register clock at SS, frozen to ECO
     - 308.0 to 305.9 ps (root buffer BUFx12 to BUFx12f)
     - 694.2 to 697.4 ps (taps retuned to the partition's 2.1 ps earlier
       latency)

The kit step marked 40 cells banned: 32 inverting AND-OR and OR-AND cells of
four inputs and the 8 buffers of the lowest drive (the HB1 to HB4 cells at
xp67, 23.04 fF of input capacitance). Before its setup step, the top read
-9.3 ps at SS under the updated kit.

The top's ECO repairs setup to a margin of 5 ps on its own extraction,
because at a margin of 0 the flat timing check (the partition's netlist and
parasitics in place of its abstract) read the top at -0.04 ps. The
partition's ECO repairs to 0 ps, because its 5 ps repair read -1.0 ps after
the touched nets were routed again.

The top's ECO sign-off, as far as it went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the machine stopped, these checks of ``signoff/solent_pb_eco.toml`` had
reported pass: size, structure, bench, crossings, design, equiv, coverage,
rtl, gatesim, frozen, placement, parasitics, electrical, slack (36 of 36),
corners (17 of 17), power, mutants, grid, macros, ir (3,262 s), exceptions,
clocks, constrained and sdc; its hold report at FF read +9.5 ps. The lvs,
routing, drc, levels, goals and record checks had not finished. A run that
stops has no verdict, and this one is counted as none.

Not run
-------

The project's checks at the end of the target, and ``signoff run
--release`` on any configuration.
