# Flat timing across the hierarchy

set check flat_timing
set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_flat.tcl]

# Report the worst setup and hold slack
puts "$check: timing $mode at $corner"
report_checks -path_delay max -group_path_count 10 -digits 1 > [file join $::env(REPORT_DIR) setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $::env(REPORT_DIR) hold.rpt]
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "$check: FAIL, no slack found in $mode at $corner"
    exit 1
}

# Name the worst path of each check
foreach {analysis delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "$check: FAIL, no $analysis path found in $mode at $corner"
        exit 1
    }
    set path [lindex $paths 0]
    set endpoint($analysis) [get_full_name [get_property $path endpoint]]
    puts [format "$check: worst %s slack %.1f ps at %s, from %s" $analysis [get_property $path slack] \
        $endpoint($analysis) [get_full_name [get_property $path startpoint]]]
}

set summary [format "%s %s: setup WNS %.1f ps (TNS %.1f ps) at %s, hold WNS %.1f ps (TNS %.1f ps) at %s" \
    $mode $corner $setup $setup_total $endpoint(setup) $hold $hold_total $endpoint(hold)]
if {$setup < 0.0 || $hold < 0.0} {
    puts "$check: FAIL, $summary"
    exit 1
}
puts "$check: PASS, $summary"
