# Detailed route of the touched nets, then fill

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Route what the edits left open
# Nets with wires keep them, so the router spends its time on the unrouted ones.
detailed_route -output_drc $reports/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Mend antennas with jumpers, as the flow does
repair_antennas -jumper_only
check_antennas -report_file $reports/${stage}_antenna.rpt

# Fill the gaps again, decap first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "route: wrote $::env(STAGE_OUTPUT)"
