# Top timing repair on the routed database

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
read_spef $::env(STAGE_SPEF)
source $::env(FLOW_COMMON)/tree_sdc.tcl
source flow/solent_pb/scan_enable.tcl
source $::env(REPAIR_TCL)

proc report_corners {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}
report_corners before

# Repair only what misses on the extracted wires
# Setup is repaired to a small margin and hold to the margin that the placed stages keep. The
# repair times its new wires by estimate, and the next round's extraction read setup up to 3.2 ps
# worse than the estimate (run r022), so a round ends only above the margin.
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $setup_margin || $hold_slack < 0} {
    global_route -start_incremental
    repair_design
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_hold $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    report_corners after
    write_db $::env(STAGE_OUTPUT)
    write_def [file rootname $::env(STAGE_OUTPUT)].def
} else {
    puts "eco: nothing to repair, the routed database passes on"
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file copy -force [file rootname $::env(STAGE_INPUT)].def [file rootname $::env(STAGE_OUTPUT)].def
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
}
