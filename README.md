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

![The top level after placement in run r004: cell density over the strip and the six partitions](runs/solent_pb_place.png)

## Status

**Not signed off.** The partition passes the sign-off command's timing,
layout and deck groups on its routed GDS; the top level is routed in the flow
but has not been through sign-off, and misses its cell ceiling and clock
insertion target. Every open item stands in `signoff/pending` with its figure.
The figures below are from the runs named, whose records are in `runs/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | partition setup +25.8 ps, hold +31.7 ps (SS) and +8.1 ps (FF), sign-off timing; top -30.3 ps setup at SS in the flow | r003, r009 |
| Setup margin at freeze | 50 ps (5%) | partition 25.8 ps | r003 |
| Throughput | 1,000 egress cells per 1,000 cycles | 998 on the slowest port | bench `+test=workload` |
| Partition cells | about 22,000, ceiling 44,000 | 36,564 placed, 30,647 synthesized at four classes | r001, r003 |
| Top cells | about 18,000, ceiling 36,000 | 124,588 placed, 27,318 synthesized | r009 |
| SRAMs | 84 | 84 | r003, r009 |
| Partition utilization | 53% | 55.2% | r003 |
| Channels between partitions | at most 12 um | 11.8 um | `check-channels-solent_pb` |
| Insertion delay, pin to partition flops | 595 ps | partition 274 ps mean; top about 1,000 to 1,100 ps | r003, r009 |
| Skew | 100 ps | partition 19.7 ps; top not measured | r003 |
| Static IR drop | 1% partition, 2% top | partition 0.41% (estimate, SRAM power from fixed figures); top not run | r006 |
| SLVT share | at most 35% | 0% at both levels | `check-slvt-*` |
| Idle power | at most 15% of full load | not measured | |
| DRC and LVS | no class beyond a stock block's | partition passes; top not run | r006 |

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

`signoff run signoff/pb_port.toml` and `signoff run signoff/solent_pb.toml`
run the sign-off of each level; run one at a time.

## Documents

| Document | Content |
| --- | --- |
| `doc/plan.rst` | the specification: design, floorplan, clocking, budgets, verification |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | what chip integration needs and gets |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
