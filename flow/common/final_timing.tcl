# Routed timing at each corner

source $::env(FLOW_COMMON)/read_design.tcl
set reports $::env(REPORTS)

# Parasitics extracted for each corner by the views
foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name $::env(SPEF_STEM)_$name.spef
}
source $::env(FLOW_COMMON)/tree_sdc.tcl

# The sign-off modes hold scan_en, so it is held here too
set_case_analysis 0 [get_ports scan_en]

foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
puts "timing: [string trim [exec cat $reports/final_limits.rpt]]"
