r022: the top's extraction, clock spine and register groups
===========================================================

Sign-off of the r020 layout left -6.9 ps of setup and -4.8 ps of hold at FF,
while the flow read the same layout at +0.5 ps and +10.1 ps. This run found
the cause of that disagreement, made three attempts at the clock insertion
delay, and fixed the tree groups that were clocked late. The trial layouts
were built in their own folders (``build/tA``, ``tD``, ``tE``, ``tH``) at the
same settings as the flow except where named. The layout kept is that of
commit 434c6b4, built at six threads, on which the whole sign-off of record
r023 runs.

Extraction
----------

The hold miss at FF ran from ``u_rb_fanout.lane_wdata[172]`` to
``u_rb_fanout.lane_addr[38]/SI``. The flow's timer read it at +18.4 ps from
the router's own SPEF and at -4.85 ps from sign-off's, exactly sign-off's
figure, so all of the difference was in the SPEF. The long spine stages
differed most (at FF, ``clock_spine_tap3_0`` 60.0 against 76.5 ps and
``clock_spine_leaf3`` 65.5 against 82.9 ps). Sign-off extracts in OpenROAD
from the DEF after setting the kit's via resistances. The flow now does the
same for the routed repair and for the views, and the partition's flow timing
reads +10.5 ps setup and +10.5 ps hold, against sign-off's +10.7 ps and
+10.5 ps.

The routed repair of the top now runs in rounds: extract, repair on that
SPEF, route the changes, and extract again, to a setup margin of 5 ps,
because a round's own estimate of its new wires read up to 3.2 ps better than
the next extraction. On commit b091ae5 it closed in three rounds::

   eco: before ss setup WNS -56.0 ps, TNS -2011.5 ps, hold WNS -32.4 ps
   eco: after ss setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 11.0 ps
   eco: before ss setup WNS 2.7 ps ...            (round 2, extracted again)
   eco: before ss setup WNS 5.0 ps ... hold WNS 11.0 ps; ff hold WNS 10.2 ps
   eco: nothing to repair, the routed database passes on

Insertion delay
---------------

The target is 595 ps at SS with the late derate, from the block pin to the
latest partition flop. With sign-off's extraction the r020 layout measured
765.6 ps (record r021), of which about 430 to 460 ps to the partition pins.
Each attempt was judged at the tree stage and, where it gained there, routed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Expected
     - Measured
   * - 1. The spine's wide-wire rule drawn at its width. The rule of twice
       the least width was written as taper because the width tables of M6
       and M7 allow only 32 nm and then 160 nm. At 160 nm the router draws it
       (r020 layout, spine nets rerouted alone).
     - about 40 ps, from a fifth of the wire resistance
     - no gain: partition pins 398 to 437 ps against 393 to 421 ps (router's
       extraction). Sign-off's extraction gives the 160 nm wire 12.6 ohm/um,
       the least width's figure, so the wide rule cannot gain there.
   * - 2. Stages and drive from measured stage delays: each half run to its
       quarter in one stage, ICGx8DC root gates, and a leaf buffer that
       drives the root gate alone, with the top's rows and local gates on a
       buffer of their own.
     - about 40 ps (one buffer of 50 ps less a longer wire, and the gate)
     - tree stage: pins 278 to 285 ps against 372 to 391 ps. Routed
       (``build/tE``): 402 to 477 ps by sign-off's extraction, and the one
       310 um stage put 325 to 363 ps of slew on the buffers at its end, over
       the cells' 320 ps. The halves went back to two stages; the gate and the
       leaf buffer stayed.
   * - 3. A pre-placed trunk in the partition from its clock pin to the macro
       row, with the SRAMs on one branch.
     - about 90 ps
     - 14 ps worse at the tree stage (latest flop 357.0 against 342.6 ps), the
       flops spread over 93 ps against 14 ps, the SRAMs shared 210 ps of tree
       against 72 ps. Not routed, and the partition keeps its tree.

The tree stage had estimated the wide spine with its width, so it read the
spine up to 120 ps earlier than it routed, and padded the register groups for
that. The top of that build needed 15,548 hold buffers at global route and
still missed hold by 130 ps at SS on the fabric pin registers behind their
local gates. The spine is now drawn at the least width with double spacing,
and the clock-wire estimate takes the extracted 12.6 ohm/um and 0.14 fF/um.
The tree stage then reads the partition pins at 440 ps, as routed.

On commit b091ae5 the insertion delay is 738.7 ps (``check-clock-tree``, on
the views' SPEF, which is now sign-off's extraction), 26.9 ps better than
r020 by the same measure, and 143.7 ps over the target. The gap is in the
spine and the root gate, about 440 ps to the partition pins where the plan
budgets 300 ps, and buffers, not wire, set it: each BUFx16f stage takes 32 to
60 ps at SS and each half needs two of them for the slew limit. The target
stays open.

Register groups
---------------

The placer had spread 272 registers of the register bus, telemetry and gate
status pipelines into the margin below the partitions, 200 um from the rest
of their clock groups, whose trees came out up to 180 ps late (r020:
``clock_top_1_0_2`` at 845.9 ps against a target of 668.4 ps). The margin is
now blocked during global placement. Without a fence, the centre's reset
distribution register then went 250 um east and its reset missed by 220 ps
(``build/tD``), so each reset distribution register is fenced in the region
that it resets. The fabric links' pin registers got groups of their own. At
the tree stage every group is now within 15 ps of its target but for two
local gates (22 and 32 ps late).

Hold buffers
------------

On commit b091ae5 the top held 12,218 hold buffers, put in at global route on
the routes' estimated wires. Once extracted, the sampled fabric paths through
them had 36 to 80 ps of hold slack over the 10 ps margin, so the estimate,
which put the local gates' trees late, had padded them for a miss that the
routed layout does not have. Commit 434c6b4 leaves hold to the routed rounds
on sign-off's extraction: the first round put in 7,146 hold buffers, the
second 15, and the third found nothing to repair. The routed layout had no
design-rule fault after either round.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r020
     - Commit b091ae5
     - Commit 434c6b4
   * - Flow, routed SS setup; FF hold (sign-off's extraction)
     - not measured so
     - +5.0 ps; +10.2 ps
     - +5.3 ps; +10.2 ps
   * - Sign-off timing alone: setup at SS; hold at FF
     - -6.9 ps; -4.8 ps
     - +5.1 ps; +9.4 ps (electrical limits met)
     - whole run, record r023
   * - Insertion delay (clock-tree check)
     - 765.6 ps (sign-off's SPEF, record r021)
     - 738.7 ps
     - 737.3 ps
   * - Largest register skew: top; boundaries; partition; between partitions
     - 262.8; 59.7 to 171.2; 53.8; 111.1 ps (flow's SPEF)
     - 131.1; 73.2 to 97.0; 56.2; 102.1 ps
     - 141.6; 73.4 to 105.1; 56.2; 97.1 ps
   * - Hold buffers: fabric, scan, boundary, other
     - 7,872, 2,336, 11, 835 (11,054)
     - 7,911, 2,024, 1,562, 721 (12,218)
     - 5,549, 1,382, 79, 419 (7,429)
   * - Placed top cells: logic, repeaters and repair, hold, clock
     - 27,990, 38,642, 11,054, 1,004 (78,690)
     - 28,115, 36,478, 12,218, 1,044 (77,855)
     - 28,115, 36,478, 7,429, 1,044 (73,066)

The largest register skew is on the top's event-return pipeline
(``u_event_return.stage[1][9]`` at 581.3 ps to ``stage[2][9]`` at 728.6 ps on
434c6b4), whose last stage sits in a group that routed about 130 ps later
than the tree stage read it. The fabric pin registers of links 2 and 3 sit
behind local gates that route 35 to 54 ps after the mean arrival at FF, and
are still the largest group of hold buffers (5,549). Not done: a lead for the
fabric pin registers' local gates, and a look at why those groups route later
than the tree stage reads them. Neither target (insertion, skew) is met.
