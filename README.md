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

![The routed top level of commit 434c6b4: the strip's signal routing above the six partitions](runs/solent_pb_routed.png)

The routed partition is in `runs/pb_port_routed.png`. Both pictures are drawn
from the final DEF by `make picture_routed-pb_port` and
`make picture_routed-solent_pb`.

## Status

**Not signed off: every sign-off run passes, but two of the plan's own
clock targets are missed.** Release 1.1 adds the clock-tree check's split of
the register skew by pair class and the records of the last clock attempts.
Its flow and layouts are those of release 1.0.

Release 1.2 is in progress. It bounds every VOQ's wait by allocator
reservations (Solent-PB interface, section Fairness), added as a patch to the
RTL and the bench and as a functional ECO on the routed kit-update top
(records r031 and r032). The allocator ECO build passes a whole sign-off run
(SIGNOFF PASS, 30 passed, record r032) and every project check but the clock
tree, whose two targets stay open. The whole `make signoff` from a clean
checkout that names its commit has not been run yet, so no commit is listed
for it.

![The routed allocator ECO top of record r031](runs/solent_pb_alloc_routed.png)

| Release | Commit | What it holds |
| --- | --- | --- |
| 1.0 | 9a45dd5 (tag `v1.0`) | both levels and both builds at SIGNOFF PASS, `make signoff` whole from a clean checkout in 2 h 53 min (record r028) |
| 1.1 | dc14963 | the same layouts and verdicts, the register skew split by pair class, and three skew attempts recorded; `make signoff` whole from a clean checkout of ee3d5d1, a commit with the same build inputs that did not land, in 3 h 10 min, four SIGNOFF PASS (records r029 and r030) |

The two open targets, which the sign-off command does not measure, stand in
`signoff/pending`, so the project's clock-tree check fails on both builds and
no `signoff run --release` was made.

* Insertion delay, 737.3 ps against 595 ps. The spine's six cells alone put
  the partition pins at about 334 ps, and the partition takes 313 to 326 ps
  against its 295 ps share, so the target needs both at once. Three attempts
  are in record r022, and record r029 gives the arithmetic.
* Register skew, 141.6 ps against 100 ps. A register pair across the spine's
  two halves shares only the entry stage, so it carries 60 to 65 ps of
  derate and 23 to 32 ps of early and late load difference before its
  registers differ in arrival. Of three attempts, the groups balanced on
  the routed layout before hold repair reached 113.6 ps on a whole build,
  but the kit-update ECO on that layout missed setup by 16.4 ps or more
  (7.4 ps in a trial with one pipeline stage placed anew), so the change was
  taken back. A split of the halves one stage later reached
  108.9 ps in a scratch build at 18.6 ps more insertion and was not merged
  (records r027 and r029).

Every other project check passes on both builds (record r030).

The kit update is closed by ECO on both levels (records r025 and r028): no
banned instance is left (525 at the partition and 203 at the top before),
0.01% of the partition's other instances and 0.46% of the top's changed, and
the ECO builds pass sign-off under the updated kit.

CI (`.ci/run` on a clean clone with an empty HOME) passed its nine steps in
709 s (11.8 minutes) on commit c3e35f6, on this machine with nothing else
running. The bench and mutant runs of both levels took 141 s and 380 s of it.
With the patched top's function checks added, it passed its eleven steps in
1,139 s on commit 75a78e6 (record r032), with a build of four threads beside
it; those checks took 414 s.

The RTL is frozen at commit 10dca23 (record r018). From there on it changes
only by a patch in `eco/` that make applies to a copy. The first is release
1.2's allocator reservations (`eco/alloc/rtl.patch` with its bench patch),
and CI runs coverage at both levels and on the patched top.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | frozen partition: setup +10.7 ps, hold +10.5 ps at FF; frozen top: setup +5.1 ps, hold +10.2 ps; ECO partition: +2.2 ps, +11.6 ps; ECO top: +10.2 ps, +9.5 ps (updated kit); allocator ECO top: +10.4 ps, +9.5 ps | r024, r023, r028, r032 |
| Flat timing across the hierarchy | no negative slack | passes in both modes: frozen setup +5.3 ps at SS, hold +3.1 ps at FF; ECO +7.9 ps, +4.9 ps; allocator ECO +7.9 ps, +5.0 ps | `check-flat-timing`, r028, r032 |
| Margin for the kit update | the update's measured cost on the paths it slows | partition keeps +9.7 ps under the update; the top misses by 9.4 ps on 3 ends and recovers in the ECO | r021, r025 |
| Throughput | 1,000 egress cells per 1,000 cycles | 1,000 on the slowest port | bench `+test=workload` |
| Partition cells | about 22,000, ceiling 44,000 | 36,314 placed, 30,702 synthesized (four classes) | r001, r018 |
| Top cells | about 18,000 of logic, ceiling 36,000 synthesized | 28,284 synthesized; 73,066 placed: 28,115 logic, 36,478 repeaters and repair, 7,429 hold buffers, 1,044 clock cells | r022 |
| SRAMs | 84 | 84 | r018, r023 |
| Partition utilization | 53% | 55.2% placed and routed (54.3% placed) | r013, `check-utilization-pb_port` |
| Channels between partitions | at most 12 um | 11.8 um | `check-channels-solent_pb` |
| Insertion delay, pin to partition flops | 595 ps | frozen 737.3 ps, ECO 735.9 ps, allocator ECO 737.1 ps (open) | `check-clock-tree`, r022, r028, r029, r032 |
| Register skew | 100 ps | top 141.6 ps across the halves, 131.5 ps in one half (ECO 141.9 ps, allocator ECO 142.0 ps), into partitions 72.1 to 96.6 ps, out of partitions 73.4 to 105.1 ps, partition 56.2 ps, between partitions 97.1 ps (open; best attempt 108.9 ps, not merged) | `check-clock-tree`, r027, r029 |
| Static IR drop | 1% partition, 2% top | partition 0.53% (ECO 0.54%); top 1.14% on VDD and 1.89% on VSS (ECO 1.16% and 1.89%; allocator ECO 1.89% at worst) | r024, r023, r028, r032 |
| SLVT share | at most 35% | 0% at both levels | `check-slvt-*` |
| Idle power | at most 15% of full load | frozen 5.3% (11.4 mW against 215.5 mW at TT); ECO 5.2% (11.4 mW against 219.8 mW); allocator ECO 5.5% (12.3 mW against 221.2 mW) | `check-idle-power`, r028, r032 |
| DRC and LVS | no class beyond a stock block's | pass at both levels and builds: no marker beyond the stock classes (875 windows at the top) | r024, r023, r028 |
| Mutants, coverage | 85% and 70% caught; 90% of lines and branches | pass at both levels and builds: partition 100% and 90%, top 90% and 85% caught; patched top 90% and 85%, 99.8% of lines and 99.4% of branches | r023, r024, r028, r032 |
| Kit update | no banned instance; at most 4% of others changed | 0 left at both levels (525 and 203 before); 0.01% (3 resized) and 0.46% (96 resized, 239 hold buffers) | r028 |
| Wait of a VOQ that holds a cell (release 1.2) | bounded; 1,023 x `AGE_LIMIT` + 19,050 cycles for packets of up to 512 cells | `AGE_LIMIT` 282 (twice the workload's 141 passes), bound 307,536 cycles; starvation phase: 2,901 cycles in its first part (no reservation), 1,163 in its second (one reservation, target served 489 packets); workload 0 reservations, 1,000 cells per kcycle; model at 4x1 and 2x2 passes | bench `+test=voq_tokens`, `make model`, r032 |
| Allocator ECO | no banned instance; the ECO's own limit of 5% of the top changed | 0 banned; 4.06% (2,287 shell cells, 2,985 instances in all); netlist proved equal to the patched RTL | `count-changed-alloc`, `alloc-eqcheck`, r031 |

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
| `make alloc-src` | the allocator patch of release 1.2 applied to a copy of the RTL and the bench in `build/alloc/src` |
| `make sims-alloc`, `make sim-alloc TEST=name`, `make sim-alloc-bad` | the thirteen runs on the patched copy, and the bench failing on two broken allocators |
| `make alloc`, `make alloc-eqcheck` | the allocator ECO on the routed kit-update top into `build/alloc/solent_pb`, and the equivalence of its netlist with the patched RTL |
| `make checks-alloc`, `make count-changed-alloc` | the project's checks on the allocator ECO build, and its share of the top's instances changed |
| `make signoff` | both levels from a clean checkout to GDS, the frozen and the ECO sign-off runs one after the other on 14 cores, then the allocator ECO of release 1.2 and its sign-off run (about 70 minutes more, record r032), then the project's checks on every build and the ECOs' counts, 2 hours 53 minutes in record r028 and 3 hours 10 minutes in r030 with other work beside it (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`signoff run signoff/pb_port.toml` and `signoff run signoff/solent_pb.toml`
run the sign-off of each level, and `signoff/solent_pb_alloc.toml` that of
the allocator ECO build of release 1.2, after `signoff/pb_port_eco.toml`; run one at a time, the partition first and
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
