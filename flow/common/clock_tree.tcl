# Clock tree

source $::env(FLOW_COMMON)/read_design.tcl

# Clock wires are estimated on the layer they are routed on
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) -sink_clustering_enable

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_COMMON)/tree_sdc.tcl
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
