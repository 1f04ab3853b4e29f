# Global route and repair on its wires

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
source $::env(FLOW_COMMON)/tree_sdc.tcl
set reports $::env(REPORTS)

# Route without accepting overflow, since detailed routing needs none
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair setup and hold on the routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing today; it stays
# for a kit that has them.
repair_antennas -jumper_only
check_antennas

estimate_parasitics -global_routing
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "global_route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_design_area

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
