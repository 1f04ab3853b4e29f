r029: the top's register skew by pair class, and attempts 2 and 3
=================================================================

Release 1.0 misses the plan's register skew of 100 ps inside the top (141.6 ps)
and its insertion delay of 595 ps (737.3 ps). Record r027 found the cause of
the skew and made a first attempt in a scratch copy. This record splits the
skew by pair class, makes the second attempt in the top's flow (merged, then
taken back because the kit-update ECO did not close setup on its layout) and
a third of another kind (measured, not merged), and states what limits both
targets.

Every skew and insertion figure below comes from ``check-clock-tree`` on a
layout built in this session, from committed scripts (attempt 3 from a patch
on them in a scratch build): the flat design at SS with sign-off's
extraction, the 5% derates and CRPR, and no uncertainty. The release 1.0
layout was rebuilt from commit b4dd427 and gave its recorded 737.3 ps and
141.6 ps again.

The commits named below (464ce54, 4bc10ad, 966e2e8, bc3fb6c, 699fcf7) were
made on a machine that was shut down before they landed, so they are not in
the history. The flow changes of attempts 2 and 3 were taken back before that,
so the landed flow is that of release 1.0; their scripts are not in the
repository, and this record describes them.

Skew by pair class
------------------

The check now sorts every timed register pair of ``core_clk`` into a class
and times the worst pair of each class again without the derates. The timer's
skew of that pair without derates is its raw skew, and the rest is the
derate's share. The raw skew still holds the difference between the late and
the early arrival without derates, which comes from the timer's early and
late pin loads and slews: at about 700 ps it is 23 to 32 ps
(``u_port2/tel_busy`` 692.9 and 660.8 ps, ``u_busy_return.stage[0][2]``
711.5 and 688.3 ps), so two registers clocked at exactly the same late time
still show that much raw skew.

.. list-table:: Worst pair of each class, skew = raw + derate (ps)
   :header-rows: 1

   * - Class
     - Release 1.0
     - Attempt 2 (taken back)
     - Attempt 3 (not merged)
   * - Top, pairs across the spine's halves
     - 141.6 = 79.7 + 61.9
     - 113.4 = 48.2 + 65.2
     - 108.9 = 47.4 + 61.5
   * - Top, pairs in one half
     - 131.5 = 83.0 + 48.5
     - 97.7 = 45.5 + 52.3
     - 97.5 = 45.0 + 52.5
   * - Into partitions 0 to 5, worst
     - 96.6 = 55.0 + 41.6 (u_port2)
     - 92.7 = 49.6 + 43.1 (u_port2)
     - 90.8 = 47.8 + 43.0 (u_port2)
   * - Into partitions 0 to 5, best
     - 72.1 (u_port4)
     - 77.9 (u_port1)
     - 77.9 (u_port4)
   * - Out of partitions 0 to 5, worst
     - 105.1 = 41.6 + 63.5 (u_port2)
     - 113.6 = 48.4 + 65.2 (u_port2)
     - 108.8 = 47.3 + 61.5 (u_port2)
   * - Out of partitions 0 to 5, best
     - 73.4 (u_port4)
     - 63.6 (u_port4)
     - 65.9 (u_port4)
   * - Inside the partition
     - 56.2 = 33.3 + 22.9
     - 56.2
     - 56.2
   * - Between partitions (scan links)
     - 97.1 = 33.6 + 63.5
     - 105.6 = 42.2 + 63.4
     - 95.8 = 35.6 + 60.2
   * - ``reg_clk``
     - 9.8
     - 9.6
     - 9.7
   * - Insertion delay
     - 737.3
     - 735.1
     - 753.7

The worst pairs of release 1.0 are the event-return pipeline across the
halves (``u_event_return.stage[1][9]`` to ``stage[2][9]``) and
``g_port[0].u_xbar_out.framing_error`` to ``u_event_return.stage[0][6]``
in one half, both hold checks with about 80 ps of raw skew. The worst pairs
after attempt 2 all cross the halves: the telemetry pipeline
(``u_telem_out.west_depth[64]`` to ``tel_depth[64]``), ``u_port2/tel_busy``
to ``u_busy_return.stage[0][2]`` (placed under tap 4), and the scan link from
``u_port2`` to ``u_port3``. A pair across the halves shares only the entry
stage, and its derate is 60 to 65 ps, as the plan estimated. Together with the
23 to 32 ps of early and late difference, such a pair stands at 85 to 95 ps
before any difference in arrival, so it keeps within 100 ps only if its two
registers are clocked within about 5 to 15 ps of each other.

Attempt 2: targets from the partition, groups balanced on the routed layout
---------------------------------------------------------------------------

Changes (commits 464ce54 and 4bc10ad, taken back in bc3fb6c and 699fcf7):

* The top's flow measures the clock latency of the partition's boundary flops
  (the first flops behind ``enq_``, ``rb_`` and ``ts_now`` and the last before
  ``rb_`` and ``tel_``) on the routed partition at SS with the late derate:
  396 flops at 299.0 to 315.4 ps after the pin. Every group aims at 307.2 ps
  after its partition's pin, in place of the 280 ps that the partition's
  timing view had suggested.
* A balance stage after the first detailed route and before any hold repair
  extracts the layout as sign-off does, adds or takes out delay buffers
  (about 30 ps each) in front of every group that is early or late by more
  than 15 ps, and in two more passes sizes the group buffers (BUFx6f to
  BUFx24) and the local gates (ICGx2 to ICGx8DC) to the nearest arrival. The
  changed cells are legalized and their nets routed again after each pass.
  Hold is repaired after it, against the balanced clock.
* The first attempt at the local gates' own feed (one buffer per tap on the
  branch) put about 60 ps on every branch at the tree stage and was taken out
  before it was routed. With the later target the local gates of tap 2 are no
  longer late (1.0, 8.6 ps early at the first balance pass), so they need no
  feed of their own.

Expected: groups within about 15 ps of their targets, which takes 30 to
35 ps out of the top's pairs (their raw skew of about 80 ps was mostly the
groups' 77 ps spread, record r027), and up to 20 ps out of the boundary pairs.

Measured: the 77 groups went from 17.2 ps late to 41.8 ps early after the
first detailed route to 5.9 ps late to 12.0 ps early after the last pass. The
top's skew fell by 28.2 ps across the halves and 33.8 ps in one half, as
expected. The boundary pairs moved by -17 to +8 ps. The pairs out of
``u_port2`` and between partitions rose by 8.5 ps. Their raw skew rose, most
likely because the resized boundary groups load the root gates differently and
moved the partition pins against each other, but this was not traced. The
largest skew is 113.6 ps (out of ``u_port2``), against 141.6 ps, and the
insertion delay 735.1 ps. The balance stage took 245 s at six threads and
added 29 delay buffers and took out 3, and its sizing rounds resized 51, 41
and 1 cells in the three passes. The unchanged frozen partition and the
partition's ECO build passed sign-off, and the top's sign-off run was stopped
in its design-rule check (below).

The balanced clock did not save hold buffers. ``check-hold-buffers`` at FF
on both builds:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Release 1.0
     - Attempt 2
   * - Fabric inputs
     - 5,549
     - 5,877
   * - Scan links
     - 1,382
     - 1,565
   * - Partition boundaries
     - 79
     - 621
   * - Other
     - 419
     - 416
   * - All
     - 7,429
     - 8,479

The boundary group grew by 542 buffers, the fabric inputs by 328 and the
scan links by 183. Every top group moved about 27 ps later with the new
target, but the cause of each increase was not traced.

Kit-update ECO on the balanced top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit-update ECO of the released scripts stopped at its placement check:
its clock step sized group buffers in place, and the balance stage had
legalized their delay buffers against them. With resized FIRM cells free to
move (commit 966e2e8), it ran through, but missed setup at SS by 41.4 ps.
Three variants ran in scratch folders of the same build:

.. list-table::
   :header-rows: 1

   * - ECO variant
     - After sizing (estimate)
     - After its reroute
   * - group buffers retuned for the partition's 2.1 ps shift, resized cells moved
     - -6.0 ps
     - -41.4 ps (``u_alloc.grant[3]`` to ``u_fab_in0.record_port[0][0]``)
   * - group buffers kept (no retune under 5 ps)
     - -2.8 ps
     - -16.4 ps (``u_gate_status.stage[2][24]`` to ``u_reg_core.rdata[24]``)
   * - as above, raised nets on M6 and M7 only
     - -2.8 ps
     - -28.5 ps

The worst path runs from a gate-status register placed under tap 5 to the
register core at the west end, through 27 inverters on M4, which the update
slows by about 20 ps. The placer put all three stages of that gate-status
bit at the east end (x = 1,237 to 1,239 um) and the register core's
``rdata[24]`` at x = 30 um, so the pipeline's last hop crosses the whole
strip. On the released layout the kit-update ECO closed
(record r028); this path's margin there was not read. The frozen top's routed
repair was also run to a 20 ps setup margin in a scratch build, to keep that
cost at freeze, but its rounds reached only +7.8 ps and then +5.9 ps, and the
run was stopped before its ECO. The
balance stage was therefore taken out of the flow again (commits bc3fb6c and
699fcf7), and the released flow and layouts stand. Bringing it back needs
that path shortened at placement (the gate-status pipeline's last stage near
the register core) or its nets kept off M4 from the first route.

Two placement trials on the balanced flow followed, in scratch builds at
two or three threads while the release run went on:

* a region for all stages of the gate-status and gate-configuration
  pipelines between the west end and the centre column overlapped the
  crossbar regions, and the global route overflowed by 117,951 with setup
  at -486 ps, so it was stopped;
* the last gate-status stage alone in the west end's region, beside the
  register core, gave a frozen top at +7.7 ps setup and groups within
  11.5 ps late to 12.3 ps early. The kit-update ECO (group buffers kept)
  then went from -4.4 ps to +8.6 ps by sizing three cells, but read -7.4 ps
  on one end after its reroute (``u_fab_in0.cell_data[142]`` to
  ``g_link[0].u_xbar_centre.centre_data[142]``, a broadcast path the ECO
  did not touch). Why the reroute costs that path 16 ps was not traced.

Neither is in the flow. The clock figures of the second trial were not
measured.

Attempt 3: split the halves one stage later, and tighter group trees
--------------------------------------------------------------------

The table after attempt 2 shows every pair over 100 ps crossing the halves,
with 60 to 65 ps of derate and 42 to 48 ps of raw skew. Attempt 3 went for
both parts, in a scratch build of the same commit with two changes:

* one spine buffer in the middle of the strip drives the first stage of both
  halves, in place of one buffer for each half, so that a pair across the
  halves shares the entry and that stage (about 45 ps more common path);
* each group's own tree is built to 10 ps of skew in place of 30 ps.

Expected: about 5 ps less derate on pairs across the halves (10% of the 45 ps
more that they share) and up to 10 ps less raw skew inside the groups.

Measured: 4.7 ps less on the top's pairs across the halves (113.4 to
108.9 ps), 4.8 ps less out of ``u_port2``, 9.8 ps less between partitions, and
nothing inside one half. The derate across the halves fell by 3.7 ps, and the
raw skew by 0.8 ps: the tighter trees did not route tighter. The one stage
that drives both halves carries twice the wire and costs 18.6 ps of
insertion (735.1 to 753.7 ps). It is not merged, because it trades 18.6 ps of
insertion for 4.7 ps of skew and still misses 100 ps.

What limits the skew
--------------------

A pair across the spine's halves carries 60 to 65 ps of derate and 23 to
32 ps of early and late difference before its registers differ in arrival at
all, 85 to 95 ps in all. The registers of a group spread by up to about
15 ps under their group buffer, so the worst of some 12,000 such pairs stays
above 100 ps however well the groups' means are placed. Pairs across the
halves cannot be removed: the centre registers feed every port, the
telemetry and event-return pipelines run from the east partitions to the
west and centre, and the scan chains pass from ``u_port2`` to ``u_port3``.
Less derate needs a shorter clock path below the split, and so less
insertion, which review row R4-1 and the arithmetic below rule out for this
structure.
``clock_skew`` stays in ``signoff/pending`` with the released layout's
141.6 ps, and with 113.6 ps (attempt 2) and 108.9 ps (attempt 3) as the best
figures measured.

Insertion delay
---------------

No fourth insertion attempt was made. The path to an outer partition pin is
74.5, 155, 155, 206 and 74.5 um with six cells, the root gate included; its
wire carries about 90 ps (0.5 r c L^2 at 12.6 ohm/um and 0.14 fF/um), so the
cells carry the rest of the 411 to 424 ps, and without the wire the six cells
would still put the pins at about 334 ps. Stages of about 190 um give the
least delay per um for BUFx16f on this wire, close to today's, so shorter
stages gain nothing. Attempt 3 confirms the other direction: one cell
driving both halves' first stage cost 18.6 ps. The partition takes 313 to
326 ps from its pin to its latest flop against its 295 ps share. Meeting
595 ps needs the top at about 280 ps and the partition at its share
together. ``clock_insertion_delay`` stays in ``signoff/pending`` at the
released layout's 737.3 ps.

Sign-off of the balanced build
------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``pb_port`` (frozen, unchanged)
     - SIGNOFF PASS, 28 passed
   * - ``pb_port_eco`` (with resized FIRM cells free to move)
     - SIGNOFF PASS, 29 passed
   * - ``solent_pb`` (balanced frozen top)
     - no verdict: 25 checks passed (slack, corners, electrical, equivalence,
       mutants, LVS and routing among them), then the run was stopped in its
       design-rule check at 615 of 875 windows, so that the release run could
       start
   * - ``solent_pb_eco``
     - not run, the ECO missed setup

Not run
-------

Attempt 3 ran only to the clock-tree check and was not signed off, and its
hold buffers were not counted. The scratch folders of r027 and of the ECO
variants are not part of the project.
