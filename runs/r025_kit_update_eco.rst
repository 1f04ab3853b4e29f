r025: kit-update ECO of both levels
===================================

The ECO (``make kit-eco``, stages in ``eco/``) ran first on the frozen
partition and the r020 top, and then on the frozen partition and the top of
commit 434c6b4 (``TOP_FROZEN=build/solent_pb``), at four threads. The
partition's six instances share one ECO database, and the top reads its ECO
views.

The first recipe for the banned cells, AO22 or OA22 with an inverter in every
place, left the partition at -37 ps of setup under the updated kit. Each
banned instance now tries every recipe of its family on its own output net,
from the smallest, and keeps a larger one only where it gains slack on an
instance with less than 50 ps. The last 2 ps of the partition (the descriptor
RAM's read into ``u_mark.sojourn[23]``) closed only with the three-cell forms
(NAND2, NAND2 and AND2, or NOR2, NOR2 and OR2). Every recipe is checked
against the Liberty function of the banned cell on all inputs before use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top of r020
     - Top of commit 434c6b4
   * - Banned instances, frozen to left
     - 525 to 0
     - 205 to 0
     - 203 to 0
   * - Replacement cells
     - 1,054
     - 410
     - 406
   * - Other instances changed (at most 4%)
     - 3 of 35,789, 0.01% (3 resized, one of them the clock root buffer)
     - 427 of 78,485, 0.54% (79 resized, 348 hold buffers added)
     - 326 of 72,863, 0.45% (87 resized, 239 hold buffers added)
   * - Sign-off timing on the updated kit, setup at SS; hold at FF
     - +2.2 ps; +11.6 ps
     - +13.1 ps; +5.1 ps
     - +2.0 ps; +9.5 ps
   * - Clock, mean register arrival at SS
     - 308.0 to 305.9 ps (frozen to ECO), spread 24.2 to 22.5 ps
     - not measured
     - 694.2 to 697.4 ps, spread +4.6 ps

The partition's clock step upsized the root buffer ``clkbuf_0_core_clk``
from BUFx12 to BUFx12f, which brought its registers 2.1 ps earlier than
frozen. The top then retuned its taps to that latency, which resized about
64 of its group buffers.

Sign-off's timing checks ran alone on each ECO build (``--only
parasitics,slack``, the partition's with ``clocks`` too), with the
configurations ``signoff/pb_port_eco.toml`` and ``signoff/solent_pb_eco.toml``::

   solent_pb_eco: figures: period_ns=1 setup_slack_ns=0.001995 hold_slack_ns=0.009508
   pb_port_eco:   PASS  slack  36 of 36 items passed

``make count-changed`` and ``scripts/count_banned.py --zero`` pass on both ECO
builds.

A whole sign-off run of the partition's ECO build (``signoff run
signoff/pb_port_eco.toml -j 9 --record``, 30 minutes) passed 28 checks,
equivalence with the RTL, the bench on the netlist, gate-level simulation,
DRC, LVS and IR drop among them, and failed only its frozen check, which
could not read the router's database (schema 0.139 against sign-off's 0.129).
Started from the frozen DEF, the frozen check passes alone (4 of 4 items).
The second whole run, with that change and at fourteen cores (23 minutes),
gave::

   signoff run signoff/pb_port_eco.toml -j 14 --record --out build/signoff/pb_port_eco
   SIGNOFF PASS pb_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +2.2 ps at SS, hold +11.6 ps at FF, IR drop 0.54%, no DRC marker
beyond the stock classes, and 96.7% of mutants caught.

Not run on the top's ECO build: a whole sign-off run, equivalence of the ECO netlists with the RTL, the bench on the ECO
netlists and the project's checks (clock tree, flat timing and the others).
The replacement of banned hold buffers by their delay at FF is written but
was never exercised, because no level holds a banned buffer.
