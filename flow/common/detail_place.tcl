# Repair and detailed placement

source $::env(FLOW_COMMON)/read_design.tcl

# Buffer every port, since the top's wires end on the pins
buffer_ports

# Keep the port buffers through the later repairs
# Timing repair otherwise folds an input's buffer into the gate behind it
# (mac_ready ended on an AND2), and sign-off wants a buffer at every port.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept port buffers kept"

# Buffer long and heavy nets, scan_en among them
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an endpoint without a constraint
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "detail_place: unconstrained endpoints"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
