# Idle standard-cell power against full load

set check idle_power
set limit 15.0
source [file join [file dirname [info script]] read_flat.tcl]

foreach name {FULL_ACTIVITY IDLE_ACTIVITY ACTIVITY_SCOPE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "$check: FAIL, $name is not set"
        exit 1
    }
}
foreach file [list $::env(FULL_ACTIVITY) $::env(IDLE_ACTIVITY)] {
    if {![file readable $file]} {
        puts "$check: FAIL, missing $file"
        exit 1
    }
}

# Sum the power of one window without macros and pads
# The second window's activity replaces the first on every pin, because both
# come from the same netlist and scope.
proc cell_power {activity window} {
    global check
    puts "$check: reading the $window activity from $activity"
    if {[file extension $activity] eq ".vcd"} {
        read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
    } else {
        read_saif -scope $::env(ACTIVITY_SCOPE) $activity
    }

    # Count annotated pins
    set report [file join $::env(REPORT_DIR) ${window}_annotation.rpt]
    report_activity_annotation > $report
    set handle [open $report]
    set pins 0
    set bare -1
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
            incr pins $count
            if {$source eq "unannotated"} {
                set bare $count
            }
        }
    }
    close $handle
    if {$pins == 0 || $bare < 0} {
        puts "$check: FAIL, no annotation counts in $report"
        exit 1
    }
    set share [expr {100.0 * ($pins - $bare) / $pins}]
    puts [format "$check: %s activity on %.1f%% of %d pins" $window $share $pins]
    if {$share < 95.0} {
        puts "$check: FAIL, the $window activity covers under 95% of the pins"
        exit 1
    }

    # Sum the groups
    set report [file join $::env(REPORT_DIR) ${window}_power.rpt]
    report_power -digits 6 > $report
    set handle [open $report]
    set rows {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set rows $group $total
        }
    }
    close $handle
    foreach group {Total Macro Pad} {
        if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
            puts "$check: FAIL, no $group row in $report"
            exit 1
        }
    }
    set cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
    puts [format "$check: %s standard-cell power %.4f mW" $window [expr {1e3 * $cells}]]
    return $cells
}

set full [cell_power $::env(FULL_ACTIVITY) full]
set idle [cell_power $::env(IDLE_ACTIVITY) idle]
if {$full <= 0.0} {
    puts "$check: FAIL, no power under full load"
    exit 1
}

set ratio [expr {100.0 * $idle / $full}]
set summary [format "idle %.4f mW is %.1f%% of full load %.4f mW (at most %.0f%%)" \
    [expr {1e3 * $idle}] $ratio [expr {1e3 * $full}] $limit]
if {$ratio > $limit} {
    puts "$check: FAIL, $summary"
    exit 1
}
puts "$check: PASS, $summary"
