# Register skew and insertion delay across the hierarchy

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

# Map each register to its clock pin and its level
# The SRAMs' clock pins are among the edge-triggered registers here, and the
# clock gates are not.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set level [lindex [split $instance /] 0]
    if {$level ni $::env(PARTITION_INSTANCES)} {
        set level top
    }
    dict set register_pin $instance $pin
    dict set register_level $instance $level
}

# Find the spine tap that clocks a top register
# The walk goes up the clock network through buffers, inverters and clock
# gates until it meets a tap's leaf or feed buffer. Taps 0 to 2 form the west
# half of the spine and taps 3 to 5 the east half.
proc tap_of {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return unknown
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return unknown
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {clock_spine_(?:feed|leaf)(\d)$} [get_full_name $cell] -> tap]} {
            return $tap
        }
        set input ""
        foreach candidate [get_pins -quiet -of_objects $cell] {
            if {[get_property $candidate direction] eq "input" && [get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return unknown
        }
        set pin $input
    }
    return unknown
}
proc half_of {tap} {
    if {$tap eq "unknown"} {
        return unknown
    }
    expr {$tap < 3 ? "west" : "east"}
}

# Find the worst setup and hold paths of every endpoint
# Each group holds far fewer paths than the count asked for, so no endpoint
# is cut off. An endpoint's worst path by slack need not have its worst skew,
# so several paths are taken from each.
set ::sta_crpr_enabled 1
set group_paths 10000000
set endpoint_paths 8
set group_worst {}
set group_count {}
set class_worst {}
set class_count {}
set register_tap {}
set examined 0
set measured 0
foreach reason {port gate clock other} {
    set excluded($reason) 0
}
foreach {analysis delay} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count $group_paths \
        -endpoint_path_count $endpoint_paths -unique_paths_to_endpoint]
    puts "$check: $analysis, [llength $path_ends] path ends"
    if {[llength $path_ends] == 0} {
        puts "$check: FAIL, no $analysis paths found"
        exit 1
    }
    foreach path_end $path_ends {
        incr examined

        # Keep paths between two registers of one clock
        set start [get_full_name [get_property $path_end startpoint]]
        set launch_instance [string range $start 0 [expr {[string last / $start] - 1}]]
        set capture_pin [get_property $path_end endpoint_clock_pin]
        if {[$path_end is_gated_clock]} {
            incr excluded(gate)
            continue
        }
        if {![dict exists $register_pin $launch_instance] || [$path_end is_output_delay] || $capture_pin eq ""} {
            incr excluded(port)
            continue
        }
        set capture_cell [get_cells -of_objects $capture_pin]
        if {[get_property $capture_cell is_clock_gate]} {
            incr excluded(gate)
            continue
        }
        if {[$path_end is_path_delay]
            || [get_name [get_property $path_end startpoint_clock]] ne [get_name [get_property $path_end endpoint_clock]]} {
            incr excluded(clock)
            continue
        }
        set capture_instance [get_full_name $capture_cell]
        if {![dict exists $register_pin $capture_instance]} {
            incr excluded(other)
            continue
        }
        incr measured

        # Take the launch arrival at the same derate as the path
        set launch_pin [dict get $register_pin $launch_instance]
        set launch [get_property $launch_pin arrival_${delay}_rise]
        set capture [expr {[$path_end target_clk_delay] * 1e12}]
        set crpr [expr {[$path_end check_crpr] * 1e12}]
        set skew [expr {$launch - $capture - $crpr}]

        # Check the arrivals against the timer's own skew of the path
        set timer_skew [expr {[$path_end clk_skew] * 1e12}]
        if {abs($skew - $timer_skew) > 0.5} {
            puts [format "$check: FAIL, arrivals give %.1f ps of skew from %s, the timer %.1f ps" $skew $start $timer_skew]
            exit 1
        }

        # Sort the pair into its group
        set launch_level [dict get $register_level $launch_instance]
        set capture_level [dict get $register_level $capture_instance]
        if {$launch_level eq $capture_level} {
            set group [expr {$launch_level eq "top" ? "top" : "partition"}]
        } elseif {$launch_level eq "top" || $capture_level eq "top"} {
            set group "boundary [expr {$launch_level eq "top" ? $capture_level : $launch_level}]"
        } else {
            set group "between partitions"
        }
        dict incr group_count $group

        # Sort the pair into its class: inside one half of the spine or across
        # the halves, into or out of a partition, or a scan link
        if {$group eq "top" && [get_name [get_property $path_end startpoint_clock]] ne "core_clk"} {
            set class "top, [get_name [get_property $path_end startpoint_clock]]"
        } elseif {$group eq "top"} {
            foreach instance [list $launch_instance $capture_instance] {
                if {![dict exists $register_tap $instance]} {
                    dict set register_tap $instance [tap_of [dict get $register_pin $instance]]
                }
            }
            set launch_half [half_of [dict get $register_tap $launch_instance]]
            set capture_half [half_of [dict get $register_tap $capture_instance]]
            if {"unknown" in [list $launch_half $capture_half]} {
                set class "top, tap not found"
            } elseif {$launch_half eq $capture_half} {
                set class "top, one half"
            } else {
                set class "top, across halves"
            }
        } elseif {[string match boundary* $group]} {
            set class [expr {$launch_level eq "top" ? "into $capture_level" : "out of $launch_level"}]
        } else {
            set class $group
        }
        dict incr class_count $class
        if {![dict exists $class_worst $class] || abs($skew) > abs([lindex [dict get $class_worst $class] 0])} {
            dict set class_worst $class [list $skew $analysis $launch_pin $capture_pin]
        }
        if {![dict exists $group_worst $group] || abs($skew) > abs([lindex [dict get $group_worst $group] 0])} {
            dict set group_worst $group [list $skew $analysis [get_full_name $launch_pin] $launch \
                [get_full_name $capture_pin] $capture $crpr]
        }
    }
}
puts "$check: $examined path ends examined, $measured between registers"
puts "$check: left out $excluded(port) from or to ports, $excluded(gate) clock-gating checks,\
    $excluded(clock) between clocks or under a path delay, $excluded(other) other"

# Report the worst pair of each group
set worst_skew 0.0
set worst_group none
set groups [list top]
foreach instance $::env(PARTITION_INSTANCES) {
    lappend groups "boundary $instance"
}
lappend groups partition "between partitions"
foreach group $groups {
    if {![dict exists $group_worst $group]} {
        if {$group eq "between partitions"} {
            continue
        }
        puts "$check: FAIL, no register path in group $group"
        incr failures
        continue
    }
    lassign [dict get $group_worst $group] skew analysis launch_pin launch capture_pin capture crpr
    puts [format "$check: register skew, %s, %.1f ps (%s, %d paths), launch %s at %.1f ps, capture %s at %.1f ps, CRPR %.1f ps" \
        $group [expr {abs($skew)}] $analysis [dict get $group_count $group] $launch_pin $launch $capture_pin $capture $crpr]
    if {abs($skew) > $worst_skew} {
        set worst_skew [expr {abs($skew)}]
        set worst_group $group
    }
}
if {$measured == 0} {
    puts "$check: FAIL, no path between registers found"
    exit 1
}
puts [format "$check: largest register skew %.1f ps in group %s (at most %.0f ps)" $worst_skew $worst_group $skew_limit]
if {$worst_skew > $skew_limit} {
    incr failures
}

# Split the worst pair of each class into raw skew and derate
# The same pair is timed again without the derates. What the timer then gives
# as the pair's skew is the raw skew, which still holds the difference between
# early and late pin loads and slews. The rest comes from the 5% derates on
# the unshared clock paths.
unset_timing_derate
foreach class [lsort [dict keys $class_worst]] {
    lassign [dict get $class_worst $class] skew analysis launch_pin capture_pin
    set delay [expr {$analysis eq "setup" ? "max" : "min"}]
    set path_ends [find_timing_paths -path_delay $delay -from $launch_pin \
        -to [get_cells -of_objects $capture_pin] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] != 1} {
        puts "$check: FAIL, no $analysis path without derates for class $class"
        exit 1
    }
    set raw [expr {[[lindex $path_ends 0] clk_skew] * 1e12}]
    if {$skew < 0} {
        set skew [expr {-$skew}]
        set raw [expr {-$raw}]
    }
    puts [format "$check: skew by class, %s, %.1f ps = raw %.1f ps + derate %.1f ps (%s, %d paths), %s to %s" \
        $class $skew $raw [expr {$skew - $raw}] $analysis [dict get $class_count $class] \
        [get_full_name $launch_pin] [get_full_name $capture_pin]]
}

set summary [format "insertion delay %.1f ps, register skew %.1f ps" $latest $worst_skew]
if {$failures} {
    puts "$check: FAIL, $summary"
    exit 1
}
puts "$check: PASS, $summary"
