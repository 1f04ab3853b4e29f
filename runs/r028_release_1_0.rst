r028: make signoff from clean checkouts, release 1.0
====================================================

Run D made the whole of ``make signoff SIGNOFF_FLAGS=--record`` in one go,
on a clean clone of commit c3e35f6 with an empty build folder, on a machine
with 15 cores and no other work: both levels from RTL to GDS, the four
sign-off runs, the kit-update ECO and the project's checks on both builds,
in 2 hours 53 minutes (10,370 s). All four sign-off runs gave SIGNOFF PASS,
and every project check passed except ``check-clock-tree``, whose two
targets stay open.
Commit c3e35f6 differs from bbb22c6 only in the bench (three tests, which
catch four more mutants) and in documents and records. The release tag
``v1.0`` is on the commit that adds this record, which differs from c3e35f6
only in documents and records.

Runs A, B and C came before it, on three clean clones of commit bbb22c6.
None of them made the whole target: the machine stopped A and B during the
top's ECO sign-off, and C made only the steps still missing. Between them
every step ran to its end on that commit, with the verdicts and figures of
run D apart from the mutant figures.

Run D: ``make signoff SIGNOFF_FLAGS=--record`` on commit c3e35f6
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Result
   * - Frozen flows of both levels to GDS and views
     - 23:53
     - 9 min
     - built
   * - ``signoff run signoff/pb_port.toml -j 14 --record``
     - 00:02
     - 9 min
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/solent_pb.toml -j 14 --record``
     - 00:58
     - 57 min
     - SIGNOFF PASS, 28 passed
   * - Updated kit, ECO of both levels and their views
     - 01:07
     - 8 min
     - built
   * - ``signoff run signoff/pb_port_eco.toml -j 14 --record``
     - 01:17
     - 10 min
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/solent_pb_eco.toml -j 14 --record``
     - 02:19
     - 61 min
     - SIGNOFF PASS, 29 passed
   * - ``make -k checks checks-eco count-banned count-changed``
     - 02:37
     - 18 min
     - all pass but ``check-clock-tree`` on both builds

The run started at 23:44. Every figure that ``--record`` wrote is the one
that ``runs/signoff.csv`` already held, so that file did not change:

.. list-table::
   :header-rows: 1

   * - Level and build
     - Setup at SS
     - Hold at FF
     - IR drop, VDD; VSS
     - Mutants caught, all; control
   * - ``pb_port``, frozen
     - +10.7 ps
     - +10.5 ps
     - 0.53%; 0.39% (limit 1%)
     - 100%; 90%
   * - ``solent_pb``, frozen
     - +5.1 ps
     - +10.2 ps
     - 1.14%; 1.89% (limit 2%)
     - 90%; 85%
   * - ``pb_port``, ECO under the updated kit
     - +2.2 ps
     - +11.6 ps
     - 0.54%; 0.39%
     - 100%; 90%
   * - ``solent_pb``, ECO under the updated kit
     - +10.2 ps
     - +9.5 ps
     - 1.16%; 1.89%
     - 90%; 85%

The top's design-rule deck ran on 875 of 4,375 windows at each build and
found no marker beyond the 17 rules that stock blocks break too. The mutant
figures are higher than in runs A to C, because the bench of c3e35f6 catches
four survivors of those draws (``doc/plan.rst`` names them and the eight
left).

The project's checks gave the figures of run B below, item for item, on both
builds: flat timing, hold buffers by group, idle power, scan shift,
utilization, channels, SLVT share, reset-x, and the ECO's counts of banned
and changed instances. ``check-clock-tree`` failed on both builds, as
expected, with the open figures::

   clock_tree: FAIL, insertion delay 737.3 ps, register skew 141.6 ps
   clock_tree: FAIL, insertion delay 735.9 ps, register skew 141.9 ps

so the target ended with exit status 2, after every other check had run,
since the checks run with ``-k``.

Run A: ``make signoff SIGNOFF_FLAGS=--record`` on commit bbb22c6
----------------------------------------------------------------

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

Run B: a second clean clone
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make flow-pb_port handoff-solent_pb``
     - 28 min (1,674 s)
     - built
   * - ``make kit kit-eco eco-views-solent_pb``
     - 18 min (1,101 s)
     - built, with the figures of run A
   * - ``make handoff``
     - 69 s
     - all views of both levels and both builds
   * - ``signoff run signoff/solent_pb_eco.toml -j 14 --record``
     - 131 min (7,885 s)
     - SIGNOFF FAIL, 28 passed, failed: levels
   * - ``make -k checks checks-eco count-banned count-changed``
     - 38 min (2,281 s)
     - all pass but ``check-clock-tree`` on both builds
   * - ``signoff run signoff/pb_port_eco.toml -j 12 --record``
     - 25 min (1,485 s), beside the checks
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/solent_pb_eco.toml -j 14 --record``, again
     - stopped after about 90 min
     - no verdict

The first run of the top's ECO build failed one check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail pb_port: no run of its own has judged this GDS; see 'signoff help levels'

Run B had skipped the partition's ECO sign-off, which run A had made, and
the top's run judges each partition by the report of the partition's own run
in the same build folder. ``make signoff`` runs the partition first, so the
target itself is not affected. Every other check of that run passed: setup
+10.2 ps at SS and hold +9.5 ps at FF under the updated kit, no DRC marker
beyond the 17 stock rules (302,564 markers there) on 875 of 4,375 windows,
and the same bench figures as the frozen top. Its power figure, 44.9 mW, left
out the partitions, because a partition counts with its own run's power.

Once the partition's ECO run had passed in that folder, the top's ECO run was
started again. It had passed mutants, grid, macros, sdc, ir and lvs when the
machine stopped about 90 minutes in, so it has no verdict either.

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen build
     - ECO build (updated kit)
   * - ``check-flat-timing``, func: setup at SS; hold at FF
     - +5.3 ps; +3.1 ps
     - +7.9 ps; +4.9 ps
   * - ``check-flat-timing``, scan_shift: setup at SS; hold at FF
     - +753.0 ps; +3.1 ps
     - +747.4 ps; +4.9 ps
   * - ``check-clock-tree``: insertion delay; register skew
     - 737.3 ps; 141.6 ps (FAIL)
     - 735.9 ps; 141.9 ps (FAIL)
   * - ``check-hold-buffers``: fabric, scan, boundary, other
     - 7,429: 5,549, 1,382, 79, 419
     - 7,668: 5,549, 1,407, 241, 471
   * - ``check-idle-power``
     - 5.3% (11.43 mW of 215.46 mW)
     - 5.2% (11.44 mW of 219.84 mW)
   * - ``check-scan-shift``: partition; top
     - 6,777 flops in 4 chains; 50,401 in 5
     - the same
   * - ``check-utilization-pb_port``; ``check-channels-solent_pb``
     - 54.3%; 11.8 um
     - 55.3%; 11.8 um
   * - ``check-slvt``; ``check-reset-x``
     - 0.0%; 140 control outputs known
     - the same
   * - ``count-changed``: other instances changed
     - not applicable
     - partition 3 of 35,789 (0.01%, 3 resized); top 335 of 72,863
       (0.46%, 96 resized and 239 hold buffers added)

``count-banned`` counted 525 banned instances in the frozen partition and 203
in the frozen top, in both DEF and netlist, and ``count-changed`` 0 left in
either ECO build. ``check-clock-tree`` fails on both builds against its
targets, which stay open in ``signoff/pending``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` gathered GDS, netlist, LEF, Liberty and SPEF for SS, TT and
FF, both modes' SDC and the pin order for each level and build in 69 s, once
the builds were made. The frozen and ECO LEF and pin-order files of each
level are equal, byte for byte.

Run C: a third clean clone
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make flow-pb_port handoff-solent_pb``
     - 9 min (543 s)
     - built; top at SS +5.3 ps setup, +10.8 ps hold; at FF +10.2 ps hold
   * - ``make kit kit-eco eco-views-solent_pb``
     - 8 min (491 s)
     - built, with the figures of runs A and B
   * - ``signoff run signoff/pb_port_eco.toml -j 14 --record``
     - 11 min (657 s)
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/solent_pb_eco.toml -j 14 --record``
     - 22:34 to 23:31, 57 min (3,420 s)
     - SIGNOFF PASS, 29 passed

The two build steps took 543 s and 491 s, against 1,674 s and 1,101 s in
run B, and the ECO step printed the same figures as in runs A and B (banned
instances, replacements, timing before and after each repair step). The
partition's ECO run wrote the figures that ``runs/signoff.csv`` already held from run r026: setup
+2.2 ps, hold +11.6 ps, 62.2 mW at TT, 30,702 synthesized cells.

The top's ECO run passed every check, levels included, since the partition's
run had judged its GDS in the same folder::

   PASS  slack        36 of 36 items passed, 544 s
   PASS  corners      17 of 17 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  lvs          7 of 7 items passed, 2274 s
   PASS  routing      6 of 6 items passed, 3065 s
   PASS  drc          3 of 3 items passed, 3409 s
           note: the deck ran on 875 of the die's 4375 windows; --seed draws others
           note: 302564 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS solent_pb_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top (run A)
     - ECO top (run C, updated kit)
   * - Setup slack at SS; hold slack at FF
     - +5.1 ps; +10.2 ps
     - +10.2 ps; +9.5 ps
   * - Static IR drop, VDD; VSS (limit 2%)
     - 1.14%; 1.89%
     - 1.16%; 1.89%
   * - Power at TT on the workload, partitions included
     - 416.1 mW
     - 418.0 mW
   * - Mutants caught, all; control
     - 90%; 80%
     - 90% (27 of 30); 80% (16 of 20)
   * - Synthesized cells; timed endpoints
     - 28,278; 46,978
     - 28,278; 46,978

Its 19 figures are new rows of ``runs/signoff.csv``, since no run of this
configuration had been recorded before. Seven mutants survived the draw, the
same seven as on the frozen top. ``doc/plan.rst`` gives the reason for each
that the bench cannot show.

Time of make signoff
--------------------

Run D took 2 hours 53 minutes from start to end on 15 cores: 9 minutes for
the frozen flows, 66 for the frozen sign-off runs, 8 for the ECO, 71 for the
ECO sign-off runs and 18 for the checks. The same steps took two to three
times as long in runs A and B (the frozen flows 20 and 28 minutes, the top's
sign-off 138 minutes in run A, the top's ECO sign-off 131 minutes in run B),
on the same machine with no other work.

Not run
-------

``signoff run --release`` on any configuration, because
``check-clock-tree`` fails on both builds.
