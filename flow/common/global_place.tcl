# Global placement

source $::env(FLOW_COMMON)/read_design.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)
