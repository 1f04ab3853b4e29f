# Clock skew and insertion delay across the hierarchy

set check clock_tree
set skew_limit 100.0
set insertion_limit 595.0
source [file join [file dirname [info script]] read_flat.tcl]

# Remove the clock uncertainty, which the skew leaves out
set_clock_uncertainty 0 [all_clocks]
set failures 0

# Find the latest rising clock arrival at a partition flop, with the late
# derate of the constraints
set latest 0.0
set latest_pin ""
# The design is linked from Liberty alone, where the SRAMs are memories but
# not macros, so both flags are tested.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    set cell [get_cells -of_objects $pin]
    if {$instance ni $::env(PARTITION_INSTANCES) || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "$check: FAIL, no clock arrival at $name"
        exit 1
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
}
if {$latest_pin eq ""} {
    puts "$check: FAIL, no partition flop found"
    exit 1
}
puts [format "$check: insertion delay %.1f ps at %s (at most %.0f ps)" $latest $latest_pin $insertion_limit]
if {$latest > $insertion_limit} {
    incr failures
}

# Measure the skew of timed paths, launch against capture, with CRPR
set ::sta_crpr_enabled 1
set worst_skew 0.0
set worst_pair none
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach analysis {setup hold} {
        set report [file join $::env(REPORT_DIR) skew_${name}_$analysis.rpt]
        report_clock_skew -$analysis -clock $clock -digits 4 > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp "(-?\[0-9.\]+) $analysis skew" $text -> skew]
            || ![regexp {source latency (\S+)} $text -> launch]
            || ![regexp {target latency (\S+)} $text -> capture]} {
            puts "$check: FAIL, no $analysis skew of $name in $report"
            exit 1
        }
        puts [format "$check: %s %s skew %.1f ps, launch %s, capture %s" $name $analysis $skew $launch $capture]
        if {abs($skew) > $worst_skew} {
            set worst_skew [expr {abs($skew)}]
            set worst_pair "$launch to $capture"
        }
    }
}
puts [format "$check: largest skew %.1f ps, %s (at most %.0f ps)" $worst_skew $worst_pair $skew_limit]
if {$worst_skew > $skew_limit} {
    incr failures
}

set summary [format "insertion delay %.1f ps, skew %.1f ps" $latest $worst_skew]
if {$failures} {
    puts "$check: FAIL, $summary"
    exit 1
}
puts "$check: PASS, $summary"
