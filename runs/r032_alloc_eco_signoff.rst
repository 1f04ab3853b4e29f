r032: sign-off of the allocator ECO build (release 1.2)
========================================================

The layout of record r031 (commit b916fd0's scripts, built in this session on
2026-12-22 and 23) was signed off with its own configuration,
``signoff/solent_pb_alloc.toml``, after a sign-off run of the kit-update
partition whose views it reads. Both were whole runs on 11 cores of the
machine's 15, beside other work.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
     - Setup, hold
   * - ``signoff run signoff/pb_port_eco.toml -j 10``
     - 23:24 to 23:35
     - SIGNOFF PASS, 30 passed
     - +2.2 ps, +11.6 ps (as in record r028)
   * - ``signoff run signoff/solent_pb_alloc.toml -j 11 --record``
     - 00:11 to 01:20
     - SIGNOFF PASS, 30 passed
     - +10.4 ps at SS, +9.5 ps at FF

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   figures: bench_alloc_max_pass_count=141 bench_alloc_reservations=0
     bench_voq_longest_wait_cycles=2901 bench_voq_starve_reservations=1
     bench_voq_starve_target_packets=489 synth_cells=30784 setup_slack_ns=0.010407
     hold_slack_ns=0.009508 ir_drop_pct=1.89 drc_violations=0
   SIGNOFF PASS solent_pb_alloc: 30 passed; not applicable: antenna, rebuilt, faults, record

The run's frozen table compared the layout with the kit-update database
(ports, pins, pin order and outline kept); it counts 2,891 cells added, 85
resized, 42 moved and none removed. Coverage was 99.8% of lines and 99.4% of
branches, and the mutants 90% and 85% caught (27 of 30 and 17 of 20). The
bench figures are those of the bench of commit dc8b56e: the workload made no
reservation, and in the starvation phase the target was reserved once.

Project checks
--------------

``make checks-alloc`` ran on the same layout (00:13 to 00:27, two threads):

.. code-block:: text

   reset_x: PASS, 140 control outputs known            (patched RTL, synthesized top)
   utilization: PASS, 55.3% (52 to 58%)
   channels: PASS, widest channel 11.772 um (at most 12 um)
   clock_tree: FAIL, insertion delay 737.1 ps, register skew 142.0 ps
   hold_buffers: PASS, 8028 hold buffers, fabric 5905, scan 1407, boundary 245, other 471
   flat_timing: PASS, func SS: setup WNS 7.9 ps, hold WNS 12.2 ps
   flat_timing: PASS, func FF: setup WNS 267.6 ps, hold WNS 5.0 ps at mac4_data[112]
   idle_power: PASS, idle 12.2523 mW is 5.5% of full load 221.2493 mW (at most 15%)
   scan_shift: PASS, 50815 flops in 5 chains
   count_changed: 2985 of 73508 other instances changed, 4.06% (at most 5%)

The clock-tree check was also run on the kit-update build in this session,
which gave its recorded 735.9 ps and 141.9 ps again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update build
     - Allocator ECO build
   * - Insertion delay
     - 735.9 ps
     - 737.1 ps
   * - Skew across the halves (``u_event_return.stage[1][9]`` to ``stage[2][9]``)
     - 141.9 = 79.9 + 61.9 ps
     - 142.0 = 79.9 + 62.1 ps
   * - Skew in one half
     - 131.4 ps
     - 131.3 ps
   * - Hold buffers (fabric, scan, boundary, other)
     - 7,668 (5,549, 1,407, 241, 471)
     - 8,028 (5,905, 1,407, 245, 471)
   * - Scan flops of the top's chains
     - 50,401
     - 50,815

The insertion delay and the skew miss release 1.1's figures of the kit-update
build by 1.2 ps and 0.1 ps. The arrival at every spine output was compared
in both layouts: it is equal at the entry buffer and 1.2 ps later from the
first stage west of the entry on (``clock_spine_west_0``, 88.85 ps against
87.60 ps). That stage's route is the same in both DEFs, so the 1.2 ps is the
coupling of the new nets routed beside its wire over the allocator. Both are within the frozen build's figures (737.3 ps and 141.6 ps against
the same pair in one half), and both targets stay open in
``signoff/pending``.

The 360 more hold buffers are the new flops' short paths from the allocator's
registers, repaired to 5 ps at FF.

Equivalence, model and views
----------------------------

``make alloc-eqcheck`` proved the routed netlist equal to the patched RTL
(EQUIVALENT, exit 0, scan_en held at 0, six partitions compared at their
pins), and ``make alloc-eqcheck-bad`` saw the kit-update top fail against it
(NOT-EQUIVALENT, exit 1). ``make model`` passed at 00:19 in 2 min 40 s (reserve 277,796 states,
reserve_grid 27,382, fabric 945,864, pipeline 549,112). ``make handoff``
wrote the allocator build's views beside the others; its LEF and pin order
equal the kit-update build's, file for file, and rebuilding the patch stage
for it gave the same database, so no later stage ran again.

Clean checkout and CI
---------------------

A clean clone of commit 5fdeb13, with ``build/`` an empty folder, ran
``make flow-pb_port handoff-solent_pb``, ``make kit kit-eco
eco-views-solent_pb`` and ``make alloc`` in 1,582 s (01:28 to 01:54 on
2026-12-23, beside CI). Its allocator ECO DEF and netlist are the same, byte
for byte, as those of the layout signed off above (MD5 cd3c3256... and
2626448e...), and its equivalence check passed again.

CI (``.ci/run`` in a clean clone of commit 75a78e6, with an empty HOME)
passed its eleven steps in 1,139 s, the patched top's function checks in
414 s of it. A first run failed those checks in 0 s, because the patched
top's corners read the updated kit, which CI had not derived; the step now
runs ``make kit`` first.

Not run: ``signoff run --release`` (the clock-tree check fails), and the
whole ``make signoff`` from a clean checkout that release 1.2 needs.
