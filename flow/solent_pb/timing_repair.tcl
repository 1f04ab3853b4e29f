# Top timing repair behind the clock tree

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
estimate_parasitics -placement
source $::env(FLOW_COMMON)/tree_sdc.tcl
source flow/solent_pb/scan_enable.tcl

# Repair slew and load, then setup at every corner loaded
# Hold waits for the global route. On placement wires the tree's local branches read up to 70 ps
# later at FF than once routed, and the 12,100 hold buffers put in here in run r011 left the fabric
# inputs with 87 ps more hold than they needed.
# Keep the long wires' repeaters strong
# Sized down to BUFx2 for area, the broadcast's repeaters took 100 ps a stage on the routes' wires.
# Hold repair may use the small buffers again.
set_dont_use {BUFx2_* BUFx3_*}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
unset_dont_use {BUFx2_* BUFx3_*}
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose

# Report each corner
estimate_parasitics -placement
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "repair: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_design_area

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
