r005: top clock tree and first repair
=====================================

The top's clock now follows the plan's structure. The six root gates (the
top's clock gates named ``u_root_gate``, found by query and sized up to
ICGx5) stand in a row under the ``core_clk`` pin at the north centre. Each
drives a chain of placed BUFx16f trunk buffers about 100 um apart, on a
double-width rule, to a tap just north of its partition's clock pin (3, 5 or
7 stages for the routes of 254, 458 and 663 um). The tap drives the pin and
the 391 boundary registers of that partition, and the tree builder balances
their subtree against the pin's own insertion (270 to 290 ps in the
partition's SS view). Delay buffers in front of the shorter routes' taps then
bring the six pins within 16 ps of each other. The rest of the top hangs on
its own trunk from the entry, with the 12 local gates listed to the tree
builder, and its mean arrival is brought within 20 ps of the boundary
registers' mean.

::

   clock: u_port0 pin at 644.3 ps          clock: u_port3 pin at 633.1 ps
   clock: u_port1 pin at 648.9 ps          clock: u_port4 pin at 646.0 ps
   clock: u_port2 pin at 634.1 ps          clock: u_port5 pin at 646.9 ps
   clock: top trunk registers at 915.2 ps, boundary registers at 933.7 ps
   clock: top_trunk  flops  6684 sinks, arrival 788.8 to 1090.1 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS, 5% late derate, placement parasitics)
     - Plan
     - This run
   * - Top's share, entry to partition clock pin
     - about 300 ps
     - 633 to 649 ps
   * - Insertion to partition flops (pin plus 270 to 290 ps)
     - 595 ps
     - about 935 ps
   * - Spread of the six partition pins
     - within the 60 ps raw skew
     - 16 ps
   * - Spread of the top's own registers
     - 60 ps raw
     - 301 ps (788.8 to 1090.1 ps)

The insertion target is missed by about 340 ps. At SS a BUFx16f stage with
100 um of M5 wire takes 80 to 90 ps, so the 663 um routes to the end
partitions alone take about 600 ps, and the top's own tree over 1,220 um of
strip takes 606 to 656 ps below its root. The spread of the top's registers
comes from the local gates, whose subtrees the tree builder does not
balance against the ungated branch when the nets are listed.

Timing repair at SS and FF then stopped on hold. With ``scan_en`` left free
in the layout, every scan link is timed at 1 GHz, and the chains of r004
took turns along one serpentine of all core_clk flops, so neighbours on a
chain often sat on different clock branches up to 300 ps apart::

   [INFO RSZ-0046] Found 12829 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 15139 buffers
   repair: ss setup WNS -444.8 ps, TNS -34087.3 ps, hold WNS -271.2 ps
   repair: ff setup WNS 30.0 ps, TNS 0.0 ps, hold WNS -204.8 ps

The chains are now ordered by clock branch, the ungated flops first and then
each gate's group from east to west, so that a chain changes branch about 19
times instead of at almost every link. The global route of this repaired placement
started at 51,268 tracks of overflow and stood at 6 tracks on 3 edges after
the detours. Detailed routing, fill and sign-off were not run on it.
