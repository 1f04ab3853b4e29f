# Top global placement

source $::env(FLOW_COMMON)/read_design.tcl
source $::env(REPAIR_TCL)

# Place by timing, but leave the netlist alone
# The placer's own buffering put 20,000 repeaters on the broadcast at the strip's lowest layers. The
# repeaters are left to the repair after placement, which knows the broadcast's layers.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

write_db $::env(STAGE_OUTPUT)
