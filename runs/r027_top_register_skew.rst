r027: the top's register skew, its cause and a first attempt
===========================================================

The top of commit 434c6b4 has 141.6 ps of register skew inside the top
(record r022), against the plan's 100 ps. This run looked for the cause on
that layout, rebuilt unchanged from a clean checkout (record r028), and made
one attempt in a scratch copy of its routed database. The signed-off layout
is not changed by it.

All arrivals below are at SS with the late derate, from the top's routed
layout extracted in OpenROAD from the DEF (the flow's views SPEF), unless
named otherwise.

Cause
-----

The skew figure is the clock skew of a timed path as the timer gives it: the
launch arrival with the late derate against the capture arrival with the
early derate, less the common path's pessimism. Two things make it.

1. Register groups that the tree stage balanced, but that route apart. The
   tree stage brings each of the top's 77 register groups (one buffer each,
   under a tap) to its tap's partition pin plus the partition's 280 ps, and
   read every group within 15 ps of that. Routed, the groups' means spread
   from 646.4 to 723.2 ps, while the partition pins lie at 411.2 to 424.0 ps
   and the targets at 691.2 to 703.9 ps. Stage by stage, the placement
   estimate is later than the routed layout in every part, but not by the
   same amount for each group:

   .. list-table::
      :header-rows: 1

      * - Stage (estimate at the tree stage; routed)
        - ``clock_top_0_2_2``
        - ``clock_top_0_1_0``
      * - Spine to the tap's feed buffer
        - 386.6; 370.5 ps
        - 386.6; 370.5 ps
      * - Row buffer and its net across the tap
        - 84.8; 69.2 ps
        - 63.1; 55.0 ps
      * - Padding buffers
        - one: 55.3; 48.9 ps
        - three: 108.6; 104.6 ps
      * - The group's own tree
        - 148.3; 143.4 ps
        - 159.6; 156.1 ps
      * - Group mean
        - 694.7; 646.4 ps
        - 722.7; 691.0 ps

   The spine's 16 ps is common to the groups and the partitions. The rest
   differs: a group behind a long row net reads up to 16 ps late in that net,
   and 4 to 6 ps in the first padding stage after it. The tree stage prices
   every clock net with the spine's wire (12.6 ohm/um and 0.14 fF/um, the
   least width on M6), and the row nets and padding chains route on other
   layers and shorter.

2. The derate on the part of the clock path that two registers do not
   share. Registers under different taps share only the spine's first
   stages, so about 650 to 700 ps of each path is derated by 5% one way or
   the other: about 65 to 70 ps of skew before any difference in arrival.
   The event-return pipeline (``u_event_return.stage[1][9]`` to
   ``stage[2][9]``) crosses taps: its late arrivals differ by 63.4 ps
   (653.2 and 716.6 ps), and the derate makes that 141.6 ps.

Under the 100 ps target, then, two registers under different taps may differ
by about 30 ps in arrival at most, and every group must route within about
15 ps of its target.

Attempt 1: the groups balanced on the routed layout
---------------------------------------------------

Expected saving: the group spread from 77 ps to about 15 ps, and the largest
register skew from 141.6 ps to about 90 ps.

In a scratch copy of the routed database, each group's routed mean arrival
was measured on the extracted layout and brought to its tap's target: a
padding buffer (BUFx12, about 30 ps routed) added before the group for each
30 ps that it was early, or one taken out where it was that much late, and
then the group's buffer resized among BUFx6f to BUFx24 to the nearest
arrival. The new and resized cells were legalized with every other cell
locked, their nets were routed again, and the layout was extracted again. A
second pass resized the group buffers alone. The project's clock-tree check
then read the result flat, with the frozen partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Pass 1
     - Pass 2
   * - Edits
     - none
     - 25 buffers added, 1 taken out, 72 group buffers resized
     - 73 group buffers resized
   * - Group means (SS, late derate)
     - 646.4 to 723.2 ps
     - 680.6 to 718.9 ps
     - not measured
   * - Register skew: top
     - 141.6 ps
     - 116.4 ps
     - 115.2 ps
   * - Register skew: partition boundaries
     - 73.4 to 105.1 ps
     - 60.7 to 105.5 ps
     - 64.2 to 105.5 ps
   * - Register skew: partition; between partitions
     - 56.2; 97.1 ps
     - 56.2; 97.3 ps
     - 56.2; 97.3 ps
   * - Insertion delay
     - 737.3 ps
     - 737.4 ps
     - 737.4 ps
   * - Setup at SS; hold at FF, before any repair
     - +5.3; +7.8 ps
     - not measured
     - -8.1 ps (one end); -11.0 ps (TNS -82.6 ps)
   * - Routing faults left by the router
     - none
     - 222 on M1
     - 255 on M1

Measured saving: 26.4 ps, to 115.2 ps, short of the expected 90 ps. The
largest pair after the attempt runs from ``g_link[1].u_xbar_centre`` (under
the local gate of tap 2, late at 720.1 ps) to ``g_port[5].u_xbar_out``
(under tap 5's boundary group, 692.8 ps): the local gates of tap 2 route at
711 to 719 ps, 13 to 21 ps after their target, with no padding to take out,
and sizing a group's buffer moves its siblings on the same row net, so one
pass leaves about 10 ps either way. The faults are at resized group buffers,
whose larger cells meet wires that were not routed again.

Not merged. The frozen layout, its sign-off and the kit-update ECO on it are
kept. Merging needs the balance step in the top's flow after the first
detailed route and before its repair rounds, so that hold is repaired
against the balanced clock and no hold buffer is spent on the old skew,
with the resized group buffers legalized and their neighbours routed again;
the late local gates need a feed of their own or a stronger gate. Then both
top builds need a whole sign-off again. The clock skew row stays in
``signoff/pending`` with the signed-off layout's 141.6 ps.
