# Port partition settings

# Design
DESIGN_NAME = pb_port
RTL_FILE_LIST ?= rtl/port/files.f
SDC_FUNC = constraints/pb_port.func.sdc
RESET_INPUTS = core_rst_n

# Libraries
VT_FLAVOURS = RVT LVT
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# Synthesis
# Bar the weakest cells, which the kit update will ban, the flops without a
# scan form, and the scan flops and clock gates that come in by hand.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Floorplan
CORE_UTILIZATION = 53
# The outline of the frozen partition (194.7 x 190.6 um), which the top and
# integration place and the specification's die area holds. The scheduler of
# release 1.3 fits in it at about 54% utilization.
CORE_ROWS = 690
CORE_MARGIN = 2.16
FLOORPLAN_LIMITS_TCL = flow/pb_port/macro_row.tcl
MACRO_PLACEMENT_TCL = flow/pb_port/macros.tcl
PIN_PLACEMENT_TCL = flow/pb_port/pins.tcl
MACRO_HALO = 1.08
PIN_CHANNEL = 12

# Power grid
PDN_TCL = flow/pb_port/power_grid.tcl
TAPCELL_DISTANCE = 25

# Scan
SCAN_CHAINS = 4
SCAN_SYNC_FIRST_STAGE = *u_sync*stage1*

# Placement
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLK_ROUTING_LAYER = M4

# Timing repair
# Setup at SS and hold at FF are repaired together from the clock tree on.
CORNERS = SS FF
SETUP_SLACK_MARGIN = 0
HOLD_SLACK_MARGIN = 10
TNS_END_PERCENT = 100

# Clock tree
CTS_BUF_CELL = BUFx12_ASAP7_75t_R
CTS_WIRE_LAYER = M5

# Fill
# Decap goes into every gap wide enough for one, fillers into the rest, each
# in the threshold flavour of the implant around the gap.
FILL_CELLS = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))

# Kit-update ECO
# The ECO may also place SLVT cells. Under the raised capacitance the link
# loop between the link RAMs (read data of one bank to write data of another)
# missed by 4.9 ps with RVT and LVT alone after sizing and buffering (run r033),
# and its two halves between banks 0 and 3 sum to -3.3 ps, so clock skew
# cannot close it. Setup is repaired to 5 ps, which the reroute may take back.
ECO_ADDED_VT = SLVT
ECO_SETUP_MARGIN = 5
ECO_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))

# GDS
# The kit ships no layout of its fakerams, so they stay empty cells.
GDS_ALLOW_EMPTY = fakeram.*

# Reports
LINK_RAM_PATTERN = *u_link*
PATHS_FILE = build/flow_port/PATHS.txt
EARLY_OUT = build/flow_port/early
