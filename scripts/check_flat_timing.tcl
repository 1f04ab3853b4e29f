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
set summary [format "%s %s: setup WNS %.1f ps (TNS %.1f ps), hold WNS %.1f ps (TNS %.1f ps)" \
    $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0.0 || $hold < 0.0} {
    puts "$check: FAIL, $summary"
    exit 1
}
puts "$check: PASS, $summary"
