# Clock step and setup at SS, or hold at FF, on the extracted ECO layout

source $::env(ECO_COMMON)/read_design.tcl
source $::env(ECO_COMMON)/placement.tcl
source $::env(ECO_COMMON)/clock.tcl
source $::env(ECO_REPAIR_TCL)
read_spef $::env(STAGE_SPEF)
source $::env(CLOCK_REFERENCE)

set block [ord::get_db_block]
set steps $::env(REPAIR_STEPS)
# Setup is repaired to a small margin, which the reroute of the repaired nets may take back
set setup_margin $::env(ECO_SETUP_MARGIN)
report_corners before
puts "eco: clock before [format_clock [clock_figures [register_clock_pins]]]"
if {"clock" in $steps} {
    puts "eco: frozen clock [format_clock $frozen_clock]"
}

remove_fill
global_route -start_incremental
set masters [master_snapshot]

# Clock step of the level
if {"clock" in $steps} {
    source $::env(ECO_CLOCK_TCL)
    report_corners clock
}

# Size the cells of setup paths under the margin first
if {"setup" in $steps && [worst_slack -max] < $setup_margin} {
    size_for_setup $setup_margin
    report_corners sized
}

# Route the long nets of what is still under the margin on higher layers
set raised {}
if {"setup" in $steps && [worst_slack -max] < $setup_margin} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            if {[ord::dbu_to_microns [[$net getWire] getLength]] >= $::env(ECO_RAISE_LENGTH)} {
                lappend raised $net
            }
        }
    }
    set raised [lsort -unique $raised]
    if {[llength $raised]} {
        route_higher [lmap net $raised { $net getName }]
    }
    puts "eco: [llength $raised] long nets of setup paths under the margin moved to higher layers"
}

# Add buffers last, where sizing left a path under the margin
if {"setup" in $steps && [worst_slack -max] < $setup_margin} {
    buffer_for_setup $setup_margin
    report_corners buffered
}

# Hold, at the ends that miss
if {"hold" in $steps && [worst_slack -min] < 0} {
    repair_hold_misses $::env(HOLD_SLACK_MARGIN)
    report_corners hold
}

# Place the new and resized cells, and route their nets again
set changed [changed_cells $masters]
puts "eco: [llength $changed] cells new or resized in this stage"
place_new_cells $changed
check_placement -verbose
unroute_nets [lsort -unique [concat [nets_of $changed] $raised]]
global_route -end_incremental

report_corners after
puts "eco: clock after [format_clock [clock_figures [register_clock_pins]]]"
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
