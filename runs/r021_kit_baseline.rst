r021: both frozen layouts timed under the updated kit
=====================================================

The kit update bans every inverting AND-OR and OR-AND cell of exactly four
inputs and the buffers of the lowest drive, and raises M2 to M5 capacitance
by 10%. ``make kit`` derives the updated kit into ``build/kit``: Liberty for
SS, TT and FF in RVT and LVT with the banned cells marked ``dont_use``, the
layer RC for the flow (``setRC.tcl``) and the OpenRCX rules for sign-off,
with the coupling and fringe columns of every M2 to M5 wire table scaled. The
banned set is found from each cell's Liberty function: the function is
inverted, and the cell is banned when that is a read-once AND-OR formula of
exactly four uninverted inputs that uses both AND and OR. Buffers are
ranked by the max_capacitance of their output, which follows the drive in
the name (23.04 fF at xp67, 92.16 fF at x2). The script found 16 compound
cells and 4 buffers in each threshold voltage, 40 names in all::

   !((A1 * A2) + (B1 * B2))      AOI22xp33, AOI22xp5, AOI22x1
   !((A1 * A2) + B + C)          AOI211xp5, AOI211x1
   !((A1 * A2 * A3) + B)         AOI31xp33, AOI31xp67
   !((A1 + A2) * (B1 + B2))      OAI22xp33, OAI22xp5, OAI22x1
   !((A1 + A2) * B * C)          OAI211xp5
   !((A1 + A2 + A3) * B)         OAI31xp33, OAI31xp67
   !(((A1 * A2) + B) * C)        A2O1A1Ixp33
   !(((A1 + A2) * B) + C)        O2A1O1Ixp33, O2A1O1Ixp5
   lowest drive, 23.04 fF        HB1xp67, HB2xp67, HB3xp67, HB4xp67

Neither level holds a banned buffer, because the flow bars every sub-unit
drive from its first run. The banned instances are the x1 drives of three
compound cells (``make count-banned``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Partition (``build/pb_port``)
     - Top (``build/top6/solent_pb``, r020)
   * - OAI22x1 (R, L)
     - 402, 74
     - 152, 7
   * - AOI22x1 (R, L)
     - 22, 23
     - 1, 0
   * - AOI211x1 (R, L)
     - 1, 3
     - 39, 6
   * - Banned, of the level's own instances
     - 525 of 36,314 (1.4%)
     - 205 of 78,690 (0.3%)

Both layouts were then timed by sign-off's own extraction and timing, once
with the current kit and once with the updated one, and nothing else changed.
The updated runs use ``signoff/pb_port_eco.toml`` and
``signoff/solent_pb_eco.toml``, whose corners point at the derived Liberty
and rules, on the frozen build folders::

   signoff run signoff/pb_port.toml --only parasitics,slack,clocks -j 2
   signoff run signoff/pb_port_eco.toml -D build=build/pb_port --only parasitics,slack,clocks -j 2
   signoff run signoff/solent_pb.toml -D top_build=build/top6/solent_pb --only parasitics,slack -j 3
   signoff run signoff/solent_pb_eco.toml -D top_build=build/top6/solent_pb -D partition=build/pb_port \
       --only parasitics,slack -j 3

Partition
---------

The partition still passes every slack item at every corner under the
updated kit. Extracted wire capacitance rose from 56.4 to 60.5 pF (7.3%),
less than 10% because wire on M1 and M6 keeps its capacitance. Setup became
slower at 15,190 of 15,232 ends, by more than 10 ps at 777 and by at most
25.4 ps, but the largest costs lie on paths with over 200 ps of slack. Of
the 141 ends within 50 ps, none lost more than 7.4 ps (the link loop into a
link RAM's address). The worst path is still the descriptor RAM's read into the
sojourn register::

   setup/func/SS  +10.7 ps -> +9.7 ps   u_desc.g_ram[1].u_ram.u_macro/rd_out[33] to u_mark.sojourn[23]$_DFF_P_/D
   link loop      +16.2 ps -> +12.8 ps  u_store.g_bank[0].u_link.u_macro/rd_out[12] to u_store.g_bank[3].u_link.u_macro/wd_in[1]

Hold improves a little at both corners, because the extra capacitance slows
the short data paths more than the clock tree. The clock reaches the
registers about 6 ps later (4.8 to 8.0 ps at each register), while their
spread shrinks. The clocks check passes in both runs.

.. list-table::
   :header-rows: 1

   * - Partition, sign-off (ps)
     - Current kit
     - Updated kit
   * - Setup WNS at SS: registers inside
     - +10.7
     - +9.7
   * - Setup WNS at SS: link loop (link RAM read to RAM pins)
     - +16.2
     - +12.8
   * - Setup WNS at SS: inputs, outputs
     - +65.6, +123.8
     - +62.2, +115.6
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at SS, at FF (func and shift alike)
     - +40.8, +10.5
     - +41.1, +11.6
   * - Clock arrival at SS, mean and latest register
     - 287.5, 298.6
     - 293.6, 304.6
   * - Register skew (sign-off's clocks check)
     - 21.8
     - 20.3

The partition needs no setup or hold repair for the update, and its
frozen setup margin (9.7 ps left) covers the measured cost of every path that
the update slows. Its insertion delay grows by 6 ps, which the views of the
ECO must carry to the top.

Top
---

The run with the current kit gave exactly the figures of r020. Under the
updated kit the top's wire capacitance rose from 539.2 to 571.4 pF (6.0%),
and setup became slower at 21,227 of 23,484 ends, by more than 20 ps at
2,328 and by at most 48.0 ps. The costs are largest on the long link and
broadcast wires of the strip: the fabric input registers into the centre
registers (up to 48 ps) and the crossbar broadcast from the centre registers
to the registers above each partition (up to 44 ps). The broadcast is the
only class near zero, and it now misses at six ends::

   fail setup/func/SS: -0.034434 ns (at least 0), g_link[2].u_xbar_centre.centre_data[37]$_DFF_P_/QN
        to g_port[0].u_xbar_out.enq_data[37]$_DFF_P_/D; 6 of 21657 endpoints miss, by 0.1265 ns in all

Three of the six already missed in r020 (-6.9 to -1.9 ps) and lost 26 to 32 ps.
The other three had +10.9, +26.1 and +35.5 ps and lost 28 to 42 ps. Of the
21 ends within 50 ps, 20 are on the broadcast and one is a reset path into a
fabric input register (``u_fab_in3.req_eop_pin[1]``, +49.2 to +30.4 ps), and
the largest cost among them is 41.9 ps. Under the update 90 ends lie within
50 ps.
Hold changes little and improves where it misses, at FF from -4.8 ps on five
ends to -4.1 ps on three (the same scan links and the ``mac3_pause`` input
into partition 3).

.. list-table::
   :header-rows: 1

   * - Top, sign-off (ps)
     - Current kit
     - Updated kit
   * - Setup WNS at SS: crossbar broadcast (1,532 ends)
     - -6.9
     - -34.4
   * - Setup TNS at SS, failing ends (all in the broadcast)
     - -15.2, 3
     - -126.5, 6
   * - Setup WNS at SS: other registers inside the top
     - +49.2
     - +30.4
   * - Setup WNS at SS: partition boundary (pins of ``u_port0`` to ``u_port5``)
     - +101.1
     - +79.3
   * - Setup WNS at SS: inputs, outputs
     - +50.4, +187.7
     - +48.8, +182.1
   * - Hold WNS at SS
     - +15.9
     - +19.5
   * - Hold WNS at FF (func and shift alike), failing ends
     - -4.8, 5
     - -4.1, 3
   * - Latest clock arrival at a top register, SS
     - 818.0
     - 821.6
   * - Insertion delay to the latest partition flop, SS (clock-tree check)
     - 765.6
     - 774.1
   * - Largest skew of the clock-tree check (a root gate's enable)
     - 457.8
     - 459.2

The clock-tree figures come from the committed clock-tree check, run by hand
on the flat design with sign-off's SS parasitics of both levels and, for the
updated kit, its SS Liberty. With sign-off's extraction the insertion delay
reads 765.6 ps against the 729.0 ps of r020, which used the flow's own
parasitics of the views, so only the difference of 8.5 ps is the update's.
Each top register's clock arrives 0.9 to 5.9 ps later. The updated run of
the top ends in FAIL rather than OPEN, because the pending rows name
``solent_pb`` and not ``solent_pb_eco``.

The setup margin that the frozen top must carry is therefore about 45 ps on
the broadcast and on the fabric paths into the centre registers, and up to
30 ps on the partition boundary. The ECO must recover the six failing broadcast
ends and restore that margin on the other broadcast bits, for example by
moving their wire from M4 to M6, which changes no instance.

Not run
-------

The partition's views for the top were not rebuilt under the updated kit.
The top was timed with the frozen views, so the boundary figures hold the
update's cost on the top's side only, and the partition's later clock (about
6 ps) and slower outputs are not in them. The derived layer RC was not used
by any flow stage yet. Electrical limits (slew, capacitance, fanout), the
top's clocks check, power and IR were not run under the updated kit. The
clock-tree check was run from its committed version, because the working
copy is being changed. The flat timing check was not run.
