# Timing, congestion and utilization reports

source $::env(FLOW_COMMON)/read_design.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS)

# Worst paths and totals
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_slack $setup_tns $hold_slack]

# Link loop: link RAM read data through the correction to the RAM address pins
if {[info exists ::env(LINK_RAM_PATTERN)] && $::env(LINK_RAM_PATTERN) ne ""} {
    set link_outputs [get_pins $::env(LINK_RAM_PATTERN)/rd_out*]
    set address_pins [get_pins */addr_in*]
    if {[llength $link_outputs] == 0 || [llength $address_pins] == 0} {
        error "report: the link loop's pins match nothing"
    }
    report_checks -path_delay max -from $link_outputs -to $address_pins -group_path_count 3 -digits 1 > $reports/link_loop.rpt
    set link_path [lindex [find_timing_paths -path_delay max -from $link_outputs -to $address_pins] 0]
    puts [format "report: link loop slack %.1f ps, %s to %s" [get_property $link_path slack] \
        [get_full_name [get_property $link_path startpoint]] [get_full_name [get_property $link_path endpoint]]]
}

# Long paths for the RTL, with their depth in cells
# The folder of the path list lies outside the build's own, so a clean checkout makes it here
file mkdir [file dirname $::env(PATHS_FILE)]
set paths_file [open $::env(PATHS_FILE) w]
puts $paths_file [format "%-10s %-6s %-60s %s" "slack_ps" "depth" "start" "end"]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            dict set cells [get_full_name [get_property $pin instance]] 1
        }
    }
    puts $paths_file [format "%-10.1f %-6d %-60s %s" [get_property $path slack] [expr {[dict size $cells] - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_file

# Utilization
report_design_area > $reports/area.rpt
puts "report: [string trim [exec cat $reports/area.rpt]]"

# Congestion from a global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
