r010: partition logic checks and the routed equivalence job
===========================================================

The routed partition of r003, the same database and synthesized netlist that
r006 judged, was run through sign-off's logic group and then its project
checks. Every logic check passed on the first run, with the scan entry that
the configuration already held::

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  crossings    2 of 2 items passed, 81 s
   PASS  rtl          7 of 7 items passed, 331 s
         note: not a full proof: 184 of 22091 compare points rest on 20000 random cycles
   figures: synth_cells=30633

Synthesis gives 30,628 logic cells against the 66,000 that size allows (1.5
times the ceiling of 44,000), with 6,777 registers. It keeps every register
of the RTL, so the rtl check pairs each one by name and no register needs a
``[[retimed]]`` entry. The structure check found nothing to list. The scan
inputs are unread in the RTL, but the stitched chains read them in the final
netlist. ``core_clk`` is the only clock, and ``core_rst_n`` comes from a
boundary register of the top that follows its synchronizer, so the SDC times
it as a synchronous input and the crossings check found no crossing.

The rtl check left 184 points to its random runs (64 runs of 20,000 cycles,
no difference): the three product stages of the marking multiplier and its
decision (109 bits), the depth and free-cell counters (66 bits), the
corrected-error count, the pending link word and six check bits of the link
RAMs' write data. The equiv check proved all of them against the
synthesized netlist.

Equivalence job
---------------

The flow's own equivalence job had proved the placed netlist equal to the RTL
on the eight-class synthesis. On the four-class synthesis it ended without an
answer on the placed and on the routed netlist alike, having found no relation
between the registers when its time ran out.

The reference holds x where a 3-bit queue index reads past the last of four
queues (``head`` and ``tail`` in the descriptor store, ``depth``, the admission
exponent and cap in enqueue), and the job asked the netlist to agree whatever
that x holds. ``CLASS_MAP`` and the enqueue clamp every queue to
``NUM_CLASSES - 1``, so those reads are never used. The job now takes an x of
the reference as any value, as synthesis and sign-off's rtl check do, and
proves the final routed netlist, from which it drops the 71,373 fill and decap
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Netlist proved
     - placed (clock tree)
     - routed (final)
   * - Verdict
     - no answer
     - equal
   * - Time of the proof
     - stopped after 142 s (placed) and 511 s (routed)
     - 21 s at four threads

A failed proof no longer leaves the job's result file behind, so a second run
of the job repeats the proof instead of passing. The job now needs the routed
database, so the landing checks route the partition, about one minute more
than placement alone.

Project checks
--------------

``lock`` passed. ``rebuilt``, ``goals`` and ``faults`` had nothing to judge,
since no view is committed, no goal has a bound and the project plants no
fault yet. ``record`` failed when it ran alone, because the project keeps no
table of sign-off figures yet and the run gave none::

   ERROR record       0 of 1 items passed, 0 s
         error run: the checks that ran gave no figure

It was then run together with the logic group and ``--record``, which wrote
the first entry (``synth_cells`` 30,633). That table is kept with the build
until it is committed. The timing, layout and deck figures of r003 and r006
still need a recording run of their own.

The same run failed rtl, because the RTL had changed in the meantime. The
scheduler now takes its backlog from a waiting set in the descriptor store,
and the routed partition predates that::

   FAIL  rtl          4 of 6 items passed, 334 s
         fail registers: 52 of 6774 registers' next states differ from the RTL:
              u_sched.deficit[0][10], u_sched.deficit[0][11], ... and 47 more
         error macros: 6 of 1434 macro inputs are undecided, with differences elsewhere

All 52 registers are the deficit counters of the four queues and the
round-robin turn. The partition has to be synthesized and routed again from
that RTL, and the logic group run again. Until then the check stands in the
pending list.

The function group (bench, coverage, mutants and gate simulation) was not
run here, and the timing, layout and deck groups were not run again.
