# Settings that break the floorplan and scan targets

VT_FLAVOURS = RVT LVT
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
CORE_UTILIZATION = 70
MACRO_HALO = 1.08
PIN_CHANNEL = 12
SCAN_CHAINS = 2
SCAN_SYNC_FIRST_STAGE = *u_sync*stage1*
MAX_ROUTING_LAYER = M7
