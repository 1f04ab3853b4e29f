# Solent-PB

Solent-PB is the egress packet buffer for six 200GbE ports of a 48-port
switch. Cells of 256 bits arrive from the ingress VOQs on six fabric links,
pass a 6x6 allocator and a two-stage crossbar, and are stored in one port
partition for each egress port. A partition keeps four class queues of whole
packets in four banks of single-port SRAM, schedules them by deficit round
robin, marks ECN CE on packets that waited too long (with an incremental IPv4
checksum update), keeps queue telemetry, and sends them to its MAC at one cell
per cycle. The block is built for ASAP7 at 1.0 GHz as one partition
(`pb_port`, 14 SRAMs) placed six times under the top level (`solent_pb`), 84
SRAMs in all.

![The routed top level of commit b063a28 (release 1.5, record r035): the strip's signal routing above the six partitions](runs/solent_pb_routed.png)

The routed partition is in `runs/pb_port_routed.png`. Both pictures are drawn
from the final DEF by `make picture_routed-pb_port` and
`make picture_routed-solent_pb`.

## Status

**Not signed off: two of the plan's own clock targets are missed.** The
whole `make signoff` from a clean checkout of commit b063a28 gave SIGNOFF
PASS for the partition and the top, frozen and after the kit-update ECO
(record r035), but the project's clock-tree check fails on the insertion
delay and the register skew of the top's tree, which stand in
`signoff/pending`.

Release 1.5 takes 22 ps off the insertion delay. The branch of the top's
clock spine to partition 2 ran beside the west half-run and carried 16.3 fF
of coupling against 10.1 fF on the branch to partition 0, so that
partition's pin was clocked 22 ps late. The half-runs and the inner branches
now keep four times the least spacing and the outer branches twice, which
brings the six partition pins within 8.6 ps, and the top's placed and
globally routed stages repair setup to 15 ps. The insertion delay is
723.1 ps (745.1 ps in release 1.4) and the register skew 123.2 ps
(138.3 ps). Release 1.4 had closed the kit-update partition's link loop with
SLVT cells and placed the top's local clock gates at their registers'
centre (record r034), and release 1.3 had mended six defects of the
partition and the register port and taken the allocator reservations of
release 1.2 into the RTL (record r033).

| Release | Commit | What it holds |
| --- | --- | --- |
| 1.0 | 9a45dd5 (tag `v1.0`) | both levels and both builds at SIGNOFF PASS, `make signoff` whole from a clean checkout in 2 h 53 min (record r028) |
| 1.1 | dc14963 | the same layouts and verdicts, the register skew split by pair class, and three skew attempts recorded; `make signoff` whole from a clean checkout of ee3d5d1, a commit with the same build inputs that did not land, in 3 h 10 min, four SIGNOFF PASS (records r029 and r030) |
| 1.2 | 0072679 (tag `v1.2`) | allocator reservations that bound every VOQ's wait, as a patch to the RTL and the bench and a functional ECO on the routed kit-update top; the ECO build at SIGNOFF PASS (30 passed) beside the kit-update partition (30 passed), the frozen and kit-update builds those of release 1.1; no whole `make signoff` of this commit (records r031 and r032) |
| 1.3 | tag `v1.3` (build inputs of d540c8a, with the top's ECO at 9902d8a) | the six mends and the reservations in the RTL, both levels laid out again; frozen partition SIGNOFF PASS; frozen top FAIL on port skew, 0.8 ps over; kit-update partition OPEN at -4.9 ps of setup; kit-update top FAIL on that partition's minimum period, with its port skew open; these misses now pending rows (record r033) |
| 1.4 | tag `v1.4` (build inputs of f2b8e47) | the kit-update partition with SLVT cells on its link loop and the top's local gates at their registers' centre; the whole `make signoff` from a clean checkout: four SIGNOFF PASS; the insertion-delay and register-skew targets of the project's own check still missed (record r034) |
| 1.5 | tag `v1.5` (build inputs of b063a28) | the top's clock spine at four times the least spacing on its half-runs and inner branches, and the top's setup repaired to 15 ps before routing; the whole `make signoff` from a clean checkout: four SIGNOFF PASS; insertion delay 723.1 ps and register skew 123.2 ps, the project's own targets still missed (record r035) |

The allocator ECO of release 1.2 (`eco/alloc`, `tools/alloc.mk`,
`signoff/solent_pb_alloc.toml`, `designs/solent_pb_alloc.json`) stays in the
tree and runs at tag `v1.2`. The build and CI no longer use it.

The open items stand in `signoff/pending`. Both are the project's own rows,
so its clock-tree check fails on both builds. No `signoff run --release` was
made.

* Insertion delay, 723.1 ps against 595 ps (725.6 ps after the kit-update
  ECO). The root gates' outputs are clocked at 421.1 to 430.0 ps against
  the top's share of about 300 ps, and the partition takes 293.1 ps from
  its gate's output to its latest flop, within its 295 ps share, so the miss
  lies in the top's spine, whose six cells alone take about 334 ps. The
  attempts are in records r022, r029 and r035.
* Register skew, 123.2 ps against 100 ps (125.1 ps after the ECO). A
  register pair across the spine's two halves shares only the entry stage,
  so it carries 60 to 65 ps of derate before its registers differ in
  arrival. The pair in one half (100.4 ps) and the pair between partitions 2
  and 3 (100.3 ps) are at the limit too. The best of the earlier attempts
  reached 108.9 ps in a scratch build of an earlier layout at 18.6 ps more
  insertion and was not merged (records r027 and r029).

The kit update is carried by ECO on both levels (record r035): no banned
instance is left (479 at the partition and 214 at the top before), and
11 of the partition's 37,857 other instances (0.03%) and none of the top's
76,882 changed. The partition's ECO places 14 SLVT cells on its link loop.
The top's ECO runs two repair rounds, since the reroute after its hold
repair took back 18 ps of setup on an earlier layout (record r033).

CI's test command, `make ci`, passed its nine steps in 843 s on commit
d12534e of release 1.4, from a clean clone with an empty HOME (the package
installation of `.ci/run` was not repeated; record r034).

The RTL was frozen at commit 10dca23 (record r018) and changed next in
release 1.3, whose mends and reservations are frozen again at commit
d540c8a. The kit-update ECO keeps that RTL and its flow as they are, and
changes the routed databases by script.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | frozen partition: setup +31.6 ps, hold +9.5 ps at FF; frozen top: setup +37.3 ps, hold +9.7 ps at FF, port skew 20.8 ps at SS against 50 ps; ECO partition: setup +7.5 ps, hold +10.5 ps; ECO top: setup +22.2 ps, hold +8.7 ps, port skew 21.1 ps, partition minimum period +6.8 ps (updated kit) | r035 |
| Flat timing across the hierarchy | no negative slack | frozen: setup +27.2 ps at SS, hold +6.4 ps at FF in both modes; ECO: setup +12.4 ps at SS, hold +5.8 ps at FF (+7.9 ps on the layout of release 1.4) | `check-flat-timing`, r035 |
| Margin for the kit update | the update's measured cost on the paths it slows | the partition's link loop costs 40 ps under the update against +31.2 ps of margin, and its ECO closes it with 14 SLVT cells; the top recovers in the ECO | r033, r034 |
| Throughput | 1,000 egress cells per 1,000 cycles; one cell a cycle from a backlogged port | 1,000 on the slowest port; 300 of 300 cycles busy at `QUANTUM` 1 and 2 with 2- and 3-cell packets | bench `+test=workload`, `+test=mac_throttle` |
| Partition cells | about 22,000, ceiling 44,000 | 31,969 synthesized (four classes) | r035 |
| Top cells | about 18,000 of logic, ceiling 36,000 synthesized | 30,622 synthesized; 77,096 placed, 10,027 of them hold buffers | r035 |
| SRAMs | 84 | 84 | r035 |
| Partition utilization | 53% | 54.9% routed in the frozen outline (core held at 690 rows, 53.6% at the floorplan); ECO 56.0% | `check-utilization-pb_port`, r035 |
| Channels between partitions | at most 12 um | 11.8 um | `check-channels-solent_pb` |
| Insertion delay, pin to partition flops | 595 ps | frozen 723.1 ps, ECO 725.6 ps (open) | `check-clock-tree`, r022, r029, r035 |
| Register skew | 100 ps | top 123.2 ps across the halves (raw 61.5 ps, derate 61.7 ps), 100.4 ps in one half, 91.7 ps out of partition 2, 100.3 ps between partitions; ECO 125.1 ps (open; best attempt 108.9 ps on an earlier layout, not merged) | `check-clock-tree`, r027, r029, r035 |
| Static IR drop | 1% partition, 2% top | frozen partition 0.45%, frozen top 1.95%; ECO partition 0.45%, ECO top 1.96% | r035 |
| SLVT share | at most 35% | 0% at both frozen levels; 14 of 38,821 cells (0.04%) in the ECO partition | `check-slvt-*`, r035 |
| Idle power | at most 15% of full load | frozen 5.6% (12.0 mW against 213.4 mW at TT); ECO 5.5% (12.1 mW against 217.6 mW) | `check-idle-power`, r035 |
| DRC and LVS | no class beyond a stock block's | no marker beyond the stock classes on both levels of both builds; LVS passes | r035 |
| Mutants, coverage | 85% and 70% caught; 90% of lines and branches | partition 100% and 90% caught, top 90% and 85%, on both builds; coverage passes at both levels | r035 |
| Kit update | no banned instance; at most 4% of others changed | 0 left at both levels (479 and 214 before); 0.03% of the partition's other instances and none of the top's changed | `count-changed`, r035 |
| Wait of a VOQ that holds a cell | bounded; 1,023 x `AGE_LIMIT` + 19,050 cycles for packets of up to 512 cells | `AGE_LIMIT` 282 (twice the workload's 141 passes), bound 307,536 cycles; starvation phase: 2,901 cycles in its first part (no reservation), 1,163 in its second (one reservation, target served 489 packets); workload 0 reservations, 1,000 cells per kcycle; model at 4x1 and 2x2 passes | bench `+test=voq_tokens`, `make model`, r032, r033 |

## Using the repository

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in `tools/README.rst`, OpenROAD, Verilator and KLayout. Results go to
`build/`, which you may make a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command that `.ci/run` calls) |
| `make flow-pb_port` | the partition from RTL to GDS and its hand-off views |
| `make handoff-solent_pb` | the top level from RTL to GDS and its hand-off views |
| `make sims`, `make sim TEST=name` | the twelve testbench runs in the simulator |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad case |
| `make checks-eco` | the same checks on the ECO build, timed with the updated kit |
| `make kit` | the updated kit of the kit-update ECO, derived from the installed kit into `build/kit` |
| `make kit-eco` | the kit-update ECO of both levels, the partition first, into `build/eco` |
| `make count-banned`, `make count-changed` | banned instances of both frozen levels by cell; the ECO's banned instances left and share of other instances changed |
| `make handoff` | the hand-off views of both levels and both builds, with the pin order, in `build/handoff` |
| `make model` | the three protocol models, and `make model-reserve-bad` the reservation model's bad pointer (outside CI; needs the `rumur` package) |
| `make sim-reserve-bad`, `make sim-sched-bad`, `make sim-long-packet-bad` | the bench failing on two broken allocators, on a scheduler whose waiting set leaves out the wrong queue, and on a 513-cell packet (part of `make checks-bad`) |
| `make signoff` | both levels from a clean checkout to GDS, the frozen and the ECO sign-off runs one after the other on 14 cores, then the project's checks on both builds and the ECO's counts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`signoff run signoff/pb_port.toml` and `signoff run signoff/solent_pb.toml`
run the sign-off of each level; run one at a time, the partition first and
in the same build folder, since the top's run reads the partition's report.
The top's run takes about an hour at fourteen cores (record r028), most of it
in the design-rule check of 875 windows of 10 um. `signoff/pb_port_eco.toml`
and `signoff/solent_pb_eco.toml` sign off the ECO builds under the updated
kit. A run from a checkout outside the project's own folder finds no locked
copy to compare and reports its lock check as not applicable; `signoff lock`
compares it where the lock is present.

## Project checks

The sign-off command does not measure every target, so the project runs a few
checks of its own. Each prints its progress, ends with a PASS or FAIL line
against its target, and exits non-zero on FAIL; a missing input, an
unreadable report or a tool that stops is a FAIL. `make checks` runs them all,
and `make checks-bad` shows each one failing on its small bad input in
`tests/cases/`. Their command lines are in `tools/checks.mk`.

| Target | Measures | Limit |
| --- | --- | --- |
| `check-reset-x`, `check-reset-x-netlist` | four-state simulation of both resets: no control output unknown after reset | none unknown |
| `check-scan-shift-pb_port`, `check-scan-shift-solent_pb` | a pattern shifted through every scan chain | every flop on a chain |
| `check-flat-timing` | setup and hold across the hierarchy, both modes, SS and FF | no negative slack |
| `check-clock-tree` | insertion delay to partition flops, and register skew of timed paths (inside the top, across each partition boundary, inside the partition, between partitions), flat, at SS; the worst pair of each class (one half of the spine, across the halves, into and out of each partition, scan links) split into raw skew and derate | 595 ps and 100 ps |
| `check-hold-buffers` | the top's hold buffers by endpoint group, with sample clock arrivals at FF | a report |
| `check-utilization-pb_port`, `check-channels-solent_pb` | partition utilization, gap between partitions | 52 to 58%, 12 um |
| `check-idle-power` | standard-cell power of the idle window against full load, at TT | 15% |
| `check-slvt-pb_port`, `check-slvt-solent_pb` | SLVT share of the standard cells | 35% |
| `check-floorplan-pb_port` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the plan's floorplan |

The flat timing, clock-tree, idle-power and top scan checks read the final
netlists and parasitics of both levels, and fail until both are built. The
parasitics are extracted in OpenROAD from the final DEF, as sign-off extracts
them.

## Documents

| Document | Content |
| --- | --- |
| `doc/plan.rst` | the specification: design, floorplan, clocking, budgets, verification |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | what chip integration needs and gets |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
