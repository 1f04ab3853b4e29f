# Top global route and repair on its wires

source $::env(FLOW_COMMON)/read_design.tcl
source $::env(NET_LAYERS_TCL)
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
estimate_parasitics -placement
source $::env(FLOW_COMMON)/tree_sdc.tcl
source flow/solent_pb/scan_enable.tcl
source $::env(REPAIR_TCL)
set reports $::env(REPORTS)

# Keep a share of every layer's tracks from the global route
# At full capacity the global route filled M6 in the strip, where the detailed router then met
# 552,000 faults, most of them shorts on M6 and cut spacing on V6.
set_global_routing_layer_adjustment M2-M7 0.3

# Route without accepting overflow, since detailed routing needs none
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair setup and hold on the routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental
# Keep the long wires' repeaters strong
# Sized down to BUFx2 for area, the broadcast's repeaters took 100 ps a stage on the routes' wires.
# Hold repair may use the small buffers again.
set_dont_use {BUFx2_* BUFx3_*}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
unset_dont_use {BUFx2_* BUFx3_*}
set_dont_use $::env(DONT_USE_CELLS)

# Leave hold to the routed repair
# Repaired here on the routes' estimates, the fabric inputs ended 36 to 80 ps over their hold
# margin once extracted (run r022), because the estimate put the local gates' trees late. Hold is
# repaired once, on sign-off's extraction of the routed layout.
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "global_route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_design_area

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
