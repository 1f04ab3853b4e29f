# Detailed route

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
source $::env(FLOW_COMMON)/tree_sdc.tcl
set reports $::env(REPORTS)

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Antennas, which the kit's LEF does not rule on yet
repair_antennas -jumper_only
check_antennas -report_file $reports/antenna.rpt

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
