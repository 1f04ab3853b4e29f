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

![The top level after placement in run r019: cell density over the strip and the six partitions](runs/solent_pb_place.png)

## Status

**Not signed off as a whole.** The partition `pb_port` passes a whole run of
the sign-off command on its routed GDS (SIGNOFF PASS, run r018). The top level
`solent_pb` has been through a whole run on its routed GDS in both modes (run
r019). Its design rules, LVS, IR drop, grid, routing, function, equivalence
and port budgets pass there. What stays open is a few ps of setup and hold
(-6.9 ps and -4.8 ps on the rebuilt layout of run r020) and the plan's cell
ceiling, insertion delay, skew and setup-margin targets, each a row in
`signoff/pending`. The figures below are from the runs named, whose records
are in `runs/`.

The RTL is frozen at commit 10dca23 (record r018). From there on it changes
only by a patch in `eco/` that make applies to a copy, and CI runs coverage at
both levels.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | partition: setup +10.7 ps, hold +10.5 ps; top: setup -6.9 ps on 3 broadcast ends, hold -4.8 ps at FF on 5 scan links (r019: -10.8 ps and -5.2 ps) | r018, r020 |
| Flat timing across the hierarchy | no negative slack | passes in both modes at SS and FF: setup +0.1 ps, hold +2.0 ps (r019's layout: -0.4 ps and -0.8 ps) | `check-flat-timing` on r020 |
| Setup margin at freeze | 50 ps (5%) | partition 10.7 ps, top none | r018, r020 |
| Throughput | 1,000 egress cells per 1,000 cycles | 1,000 on the slowest port | bench `+test=workload` |
| Partition cells | about 22,000, ceiling 44,000 | 36,314 placed, 30,702 synthesized (four classes) | r001, r018 |
| Top cells | about 18,000, ceiling 36,000 | 78,690 placed, 28,284 synthesized | r020 |
| SRAMs | 84 | 84 | r018, r019 |
| Partition utilization | 53% | 55.2% placed and routed (54.3% placed) | r013, `check-utilization-pb_port` |
| Channels between partitions | at most 12 um | 11.8 um | `check-channels-solent_pb` |
| Insertion delay, pin to partition flops | 595 ps | 729.0 ps | `check-clock-tree` on r020 |
| Skew | 100 ps | partition 19.7 ps; top 455.8 ps, at the gating check of a root gate's counter | r003, `check-clock-tree` on r020 |
| Static IR drop | 1% partition, 2% top | partition 0.41%; top 1.05% on VDD and 1.89% on VSS | r006, r019 |
| SLVT share | at most 35% | 0% at both levels | `check-slvt-*` |
| Idle power | at most 15% of full load | 5.2% (11.4 mW against 216.6 mW at TT) | `check-idle-power` on r019 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | r018, r019 |
| Mutants, coverage | 85% and 70% caught; 90% of lines and branches | pass at both levels; coverage over 99% | CI, r018, r019 |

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
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, then `make checks` |

`signoff run signoff/pb_port.toml` and `signoff run signoff/solent_pb.toml`
run the sign-off of each level; run one at a time, the partition first. The
top's design-rule check covers 875 windows of 10 um and takes most of its
run (about two and a half hours at thirteen cores in run r019).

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
| `check-clock-tree` | insertion delay to partition flops and skew of timed paths, flat, at SS | 595 ps and 100 ps |
| `check-utilization-pb_port`, `check-channels-solent_pb` | partition utilization, gap between partitions | 52 to 58%, 12 um |
| `check-idle-power` | standard-cell power of the idle window against full load, at TT | 15% |
| `check-slvt-pb_port`, `check-slvt-solent_pb` | SLVT share of the standard cells | 35% |
| `check-floorplan-pb_port` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the plan's floorplan |

The flat timing, clock-tree, idle-power and top scan checks read the final
netlists and parasitics of both levels, and fail until both are built.

## Documents

| Document | Content |
| --- | --- |
| `doc/plan.rst` | the specification: design, floorplan, clocking, budgets, verification |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | what chip integration needs and gets |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
