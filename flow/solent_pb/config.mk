# Top level settings

# Design
DESIGN_NAME = solent_pb
RTL_FILE_LIST = rtl/top/files.f
PARTITION = pb_port
PARTITION_RTL = rtl/port/pb_port.sv
SDC_FUNC = constraints/solent_pb.func.sdc
SDC_SCAN = constraints/solent_pb.scan_shift.sdc
RESET_INPUTS = core_rst_n reg_rst_n

# Libraries
# RVT and LVT only, which keeps SLVT far under its share of the cells.
VT_FLAVOURS = RVT LVT

# Floorplan
# Partitions sit in one row with channels of at most 12 um. The strip above them is sized by the
# crossbar. Just west of the centre, 843 link bits run east and 1,686 centre register bits run west,
# 2,529 wires. M4 and M6 give 1/0.048 + 1/0.064 = 36.5 tracks per um, and at half of them the strip
# needs 2,529 / 18.2 = 139 um. The grid's vias and the clock trunks take some of them, so 150 um.
CHANNEL_WIDTH = 12
STRIP_HEIGHT = 150
EDGE_MARGIN = 10
SOUTH_MARGIN = 5.4
CORE_MARGIN = 1.08
MACRO_HALO = 2
TAPCELL_DISTANCE = 25
IO_LAYER_HORIZONTAL = M4
IO_LAYER_VERTICAL = M5

# Placement regions
# A link's pin registers (about 340 flops) fill a band across its partition 10.8 um tall to about a
# tenth. A port's crossbar registers and their 281 six-way multiplexers take all 1,686 broadcast
# wires as inputs. Kept in a band 32.4 um tall, they drew every broadcast trunk into that band, and
# the first global route overflowed by 2.0 million tracks there. They now fill the strip's height
# between the link band and a boundary band of 10.8 um, which holds the timestamp, register bus and
# telemetry stages and the partition's root gate counter next to the partition's pins (a band as
# tall as the strip cost the register bus 140 ps). The centre holds the six centre registers and
# the allocator, about 2,700 named cells and 2,000 um2, in a column 64.8 um wide. The west end holds
# the register port and telemetry, about 800 cells.
LINK_BAND_HEIGHT = 10.8
BOUNDARY_BAND_HEIGHT = 10.8
CENTRE_WIDTH = 64.8
WEST_WIDTH = 43.2

# Power grid
# The strip draws a few mW, so its M5 straps are sparse. M8 and M9 carry each partition's estimated 130 mA
# (about 80 mW at 0.63 V) from the M9 supply pins. At 0.25 ohm/um for a 1.6 um strap, a 10.8 um
# M8 pitch and a 21.6 um M9 pitch keep the drop under 1 mV, far inside the top's 2%.
STRAP_PITCH_M5 = 10.8
STRAP_PITCH_M7 = 10.8
STRAP_PITCH_M8 = 10.8
STRAP_PITCH_M9 = 21.6

# Placement
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLK_ROUTING_LAYER = M4

# Reports
PATHS_FILE = build/flow_top/PATHS.txt
EARLY_OUT = build/flow_top/early

# Scan
# Chains 0 to 3 run through the top's core_clk flops and then through chain k of each partition,
# chain 4 through the reg_clk flops alone.
SCAN_CHAINS = 5
SCAN_SYNC_FIRST_STAGE = *_sync.stage1*

# Clock tree
# core_clk drops from the entry to the middle of the strip and splits there into an H-shaped spine:
# one branch each way to the clock pin of partition 1 or 4 (310 um), then three branches to the
# taps above partitions 0 to 2 or 3 to 5 (206 um across and 73 um down). Every tap is 665 um of wire
# from the entry, so the six taps match at every corner, except the middle ones, which are padded.
# The routed spine of run r020 (SS, sign-off's extraction) spent 32 to 60 ps in each BUFx16f and
# 9 to 35 ps in the wire of each stage of 76 to 206 um. Run in one stage, each half's 310 um put a
# slew of 325 to 363 ps on the three buffers at its end, over the cells' 320 ps (run r022), so the
# halves keep two stages, as the 300 um stage length gives. The root gates take the strongest gate
# cell, since each drives a partition's clock pin and its boundary registers, and each tap ends on
# a buffer that drives the root gate alone.
ROOT_GATE_CELL = ICGx8DC_ASAP7_75t_R
SPINE_BUF_CELL = BUFx16f_ASAP7_75t_R
SPINE_STAGE = 300
SPINE_LAYERS = M6-M7
# The layers' width tables allow 32 nm and then 160 nm, and the router drew a rule at twice the
# width at 32 nm. At 160 nm it draws the rule, but sign-off's extraction gives the wide wire the
# resistance of the least width (12.6 ohm/um), while the tree's own estimate took the width and read
# the spine up to 120 ps early, so that the groups were padded for a spine faster than the routed
# one (run r022). The rule keeps the least width.
# Coupling sets the spine's delay. At twice the least spacing, the branch to partition 2, which runs
# beside the half-run, carried 16.3 fF of coupling against 10.1 fF on the branch to partition 0, and
# put partition 2's pin 22 ps after partition 0's (run r034). The half-runs and the inner branches
# keep four times the spacing. The outer branches, which run clear of the half-runs, keep twice the
# spacing: at four times, partition 5's pin came 28 ps before the others and the top's register
# skew grew, while at twice the pins lie within 10 ps (run r035).
SPINE_WIDTH = 0.032
SPINE_SPACING = 0.128
SPINE_OUTER_SPACING = 0.064
CTS_BUF_CELL = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 30
# Aim leaves at 50 ps at SS, which stays under sign-off's 60 ps at typical. The builder's own aim of
# 36 ps added levels to every tree.
CTS_MAX_SLEW = 50
# Each tap's share of the top's registers is split into a grid of 3 x 3 groups, each with its own
# tree, so that no tree spans more than about 70 x 50 um.
TOP_GRID_ROWS = 3
TOP_GRID_COLUMNS = 3
# The partition's SS view gives 270 to 285 ps from its pin to its flops at a clock edge of 10 to 60 ps.
PARTITION_INSERTION = 280

# Clock wires at placement
# The spine is most of the clock wire, so the tree and its repair estimate clock nets as the spine
# reads in sign-off's extraction: 12.6 ohm/um and 0.14 fF/um on its routed runs (run r022), which is
# M6 at its least width. The local trees are short and their buffers dominate. The routing stages
# read extracted wires.
CLOCK_WIRE_RESISTANCE = 1.26E-02
CLOCK_WIRE_CAPACITANCE = 1.40E-01
CTS_WIRE_LAYER = M5

# Timing repair
# The placed and globally routed stages repair setup to 15 ps. At no margin the wider spine rule
# reached detailed routing at -0.2 ps, and the routed repair left the top at +7.7 ps in flat timing
# against +11.7 ps before; at 15 ps it reached +27.2 ps (run r035).
CORNERS = SS FF
SETUP_SLACK_MARGIN = 15
HOLD_SLACK_MARGIN = 10
ECO_SETUP_MARGIN = 5
TNS_END_PERCENT = 100

# Fill and GDS
FILL_CELLS = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
GDS_ALLOW_EMPTY = fakeram.*
