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
# telemetry stages next to the partition's pins (a band as tall as the strip cost the register bus
# 140 ps). The centre holds the six centre registers, the allocator and the root gates, about 2,700
# named cells and 2,000 um2, in a column 64.8 um wide. The six root gates and their counters, about
# 80 cells, sit in a box at the column's top, under the clock pin. The west end holds the register
# port and telemetry, about 800 cells.
LINK_BAND_HEIGHT = 10.8
BOUNDARY_BAND_HEIGHT = 10.8
CENTRE_WIDTH = 64.8
GATE_BOX_HEIGHT = 5.4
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
# A root gate's route to its partition is a chain of placed trunk buffers about 100 um apart. The
# routes are then evened out with delay buffers at their taps, and the top's own trunk is delayed
# to the taps' registers, or the other way round.
CTS_BUF_CELL = BUFx12_ASAP7_75t_R
CTS_WIRE_LAYER = M5
ROOT_GATE_CELL = ICGx5_ASAP7_75t_R
TRUNK_BUF_CELL = BUFx16f_ASAP7_75t_R
TRUNK_SPACING = 100

# Timing repair
CORNERS = SS FF
SETUP_SLACK_MARGIN = 0
HOLD_SLACK_MARGIN = 10
TNS_END_PERCENT = 100

# Fill and GDS
FILL_CELLS = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
GDS_ALLOW_EMPTY = fakeram.*
