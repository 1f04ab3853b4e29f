r030: release 1.1, make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran whole from a clean clone of commit
ee3d5d1, with ``build/`` a link to an empty cache folder, from 17:57 to 21:07
(11,379 s, 3 h 10 min). During the first top sign-off two scratch builds of
record r029 ran beside it at two and three threads, and the load reached 19
on 15 cores, so this time is longer than the run alone would take.

The layouts are those of release 1.0: the flow scripts of ee3d5d1 equal those
of c3e35f6 (the balance stage of record r029 was taken out again), and only
the clock-tree check's report changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Verdict
   * - frozen flows of both levels
     - 18:08
     - built
   * - ``pb_port`` sign-off
     - 18:17
     - SIGNOFF PASS, 27 passed
   * - ``solent_pb`` sign-off
     - 19:25
     - SIGNOFF PASS, 28 passed
   * - updated kit, both ECOs, views
     - 19:34
     - built
   * - ``pb_port_eco`` sign-off
     - 19:44
     - SIGNOFF PASS, 28 passed
   * - ``solent_pb_eco`` sign-off
     - 20:52
     - SIGNOFF PASS, 29 passed
   * - project checks, both builds, ECO counts
     - 21:07
     - all pass but ``check-clock-tree`` on both builds; exit 2

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of
the four runs equals that of record r028 (setup and hold: partition +10.7 and
+10.5 ps, top +5.1 and +10.2 ps, partition ECO +2.2 and +11.6 ps, top ECO
+10.2 and +9.5 ps). The project's checks gave the figures of r028 again (frozen build, then ECO
build):

.. code-block:: text

   clock_tree: FAIL, insertion delay 737.3 ps, register skew 141.6 ps
   hold_buffers: PASS, 7429 hold buffers, fabric 5549, scan 1382, boundary 79, other 419
   flat_timing: PASS, func FF: setup WNS 280.5 ps (TNS 0.0 ps) at u_fab_in4.cell_data[251]$_DFF_P_/D, hold WNS 3.1 ps (TNS 0.0 ps) at tel_depth1[3]
   idle_power: PASS, idle 11.4281 mW is 5.3% of full load 215.4630 mW (at most 15%)
   clock_tree: FAIL, insertion delay 735.9 ps, register skew 141.9 ps
   hold_buffers: PASS, 7668 hold buffers, fabric 5549, scan 1407, boundary 241, other 471
   count_changed: 3 of 35789 other instances changed, 0.01% (at most 4%)
   count_changed: 335 of 72863 other instances changed, 0.46% (at most 4%)

The check's split by pair class on both builds (skew = raw + derate, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Frozen
     - ECO
   * - Top, across the halves
     - 141.6 = 79.7 + 61.9
     - 141.9 = 79.9 + 61.9
   * - Top, one half
     - 131.5 = 83.0 + 48.5
     - 131.4 = 82.9 + 48.5
   * - Into partitions, worst (``u_port2``)
     - 96.6 = 55.0 + 41.6
     - 95.0 = 53.5 + 41.4
   * - Out of partitions, worst (``u_port2``)
     - 105.1 = 41.6 + 63.5
     - 103.8 = 40.3 + 63.4
   * - Inside the partition
     - 56.2 = 33.3 + 22.9
     - 54.1 = 31.0 + 23.1
   * - Between partitions (scan links)
     - 97.1 = 33.6 + 63.5
     - 99.1 = 35.5 + 63.6
   * - ``reg_clk``
     - 9.8
     - 9.9

Commit ee3d5d1 did not land: the machine was shut down before its
hand-in, and its changes were committed again from the files that remained,
as commits ea5ffe5 (the clock-tree check) and dc14963 (plan, review table and
pending rows). Outside documents, records and ``signoff/pending``, both hold
the files of commit b4dd427 with the clock-tree check of this run, so the
build's inputs are those of this run. Release 1.1 is commit dc14963. This
record was not repeated on dc14963 itself; the next whole ``make signoff``
from a clean checkout covers it. ``signoff run --release`` was not run, because the clock-tree
check fails on both builds. CI was not run by hand for this release. The files
that it uses are those of its last pass (803 s, on commit b4dd427).
