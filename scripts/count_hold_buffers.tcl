# Hold buffers of the top by endpoint group

set check hold_buffers
source [file join [file dirname [info script]] read_flat.tcl]

# Collect the top's hold buffers and registers
# The flow names every hold buffer hold*, so a layout without one means that
# the naming changed and nothing would be counted.
set buffers [get_cells -quiet hold*]
puts "$check: [llength $buffers] hold buffers in $::env(TOP)"
if {[llength $buffers] == 0} {
    puts "$check: FAIL, no instance named hold* in $::env(TOP)"
    exit 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set register_clock [string range $name 0 [expr {[string last / $name] - 1}]] $pin
}

# Split the pins of a net into drivers and loads, partition pins apart
proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set kind [expr {[get_property $pin is_hierarchical] ? "partition" : "cell"}]
        if {[get_property $pin direction] eq "output"} {
            lappend drivers [list $kind $pin]
        } else {
            lappend loads [list $kind $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers [list port $port]
        } else {
            lappend loads [list port $port]
        }
    }
    return [list $drivers $loads]
}

# Trace through the top's logic to registers, ports and partition pins
# Each trace stops after a bound of nets, so a buffer in a wide cone is
# sorted by the ends met first. The stopped traces are counted.
set cone_limit 2000
set cut_traces 0
proc trace {from direction} {
    global register_clock cone_limit cut_traces
    set ends {}
    set visited {}
    set queue [list $from]
    while {[llength $queue] && [dict size $visited] < $cone_limit} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        lassign [net_pins $net] drivers loads
        foreach item [expr {$direction eq "forward" ? $loads : $drivers}] {
            lassign $item kind object
            set name [get_full_name $object]
            if {$kind ne "cell"} {
                lappend ends [list $kind $name]
                continue
            }
            set instance [get_cells -of_objects $object]
            set instance_name [get_full_name $instance]
            if {[dict exists $register_clock $instance_name]} {
                lappend ends [list register $name]
                continue
            }
            if {[get_property $instance is_sequential] || [get_property $instance is_clock_gate]} {
                lappend ends [list other $name]
                continue
            }
            set next [expr {$direction eq "forward" ? "output" : "input"}]
            foreach cell_pin [get_pins -of_objects $instance] {
                if {[get_property $cell_pin direction] eq $next} {
                    lappend queue $cell_pin
                }
            }
        }
    }
    if {[llength $queue]} {
        incr cut_traces
    }
    return $ends
}

# Sort each buffer into its groups
# A buffer in several groups is counted once, in the first of fabric, scan,
# boundary and other, and the overlaps are reported.
set groups {fabric scan boundary other}
foreach group $groups {
    set count($group) 0
    set overlap($group) 0
    set members($group) {}
    set units($group) {}
}
set unreached {}
set traced 0
foreach buffer $buffers {
    set name [get_full_name $buffer]
    set input ""
    set output ""
    foreach pin [get_pins -of_objects $buffer] {
        if {[get_property $pin direction] eq "input"} {
            set input $pin
        } elseif {[get_property $pin direction] eq "output"} {
            set output $pin
        }
    }
    set ends [trace $output forward]
    set starts [trace $input backward]
    if {[llength $ends] == 0} {
        lappend unreached $name
        continue
    }
    set found {}
    foreach item $starts {
        lassign $item kind pin_name
        if {$kind eq "port" && [string match fab*_* $pin_name]} {
            dict set found fabric 1
        }
        if {$kind eq "partition"} {
            dict set found boundary 1
        }
    }
    foreach item $ends {
        lassign $item kind pin_name
        if {$kind eq "register" && [string match */SI $pin_name]} {
            dict set found scan 1
        }
        if {$kind eq "partition"} {
            dict set found boundary 1
        }
    }
    set first other
    foreach group {fabric scan boundary} {
        if {[dict exists $found $group]} {
            set first $group
            break
        }
    }
    incr count($first)
    lappend members($first) $buffer
    lassign [lindex $ends 0] kind pin_name
    dict incr units($first) [lindex [split $pin_name ./] 0]
    if {[dict size $found] > 1} {
        incr overlap($first)
    }
    if {[incr traced] % 2000 == 0} {
        puts "$check: $traced buffers traced"
    }
}
if {[llength $unreached]} {
    puts "$check: FAIL, [llength $unreached] hold buffers reach no endpoint, first [lindex $unreached 0]"
    exit 1
}

# Report the counts, with the units that the buffers end in
puts "$check: $traced buffers traced both ways, $cut_traces traces stopped at $cone_limit nets"
puts "$check: group     buffers  also in another group  largest end units"
foreach group $groups {
    set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $units($group)] 0 11]
    puts [format "$check: %-9s %7d  %21d  %s" $group $count($group) $overlap($group) $largest]
}

# Find each clock's mean register arrival at the hold corner
# Port delays are timed from the mean over every register of the design
# timed. The top's own registers are averaged apart, because the top's flow
# times it without the partitions' flops.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach level {all top} {
        set arrival_sum($level) 0.0
        set register_count($level) 0
    }
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set levels all
        if {[lindex [split [get_full_name $pin] /] 0] ni $::env(PARTITION_INSTANCES)} {
            lappend levels top
        }
        foreach level $levels {
            set arrival_sum($level) [expr {$arrival_sum($level) + ($early + $late) / 2.0}]
            incr register_count($level)
        }
    }
    if {$register_count(all) == 0} {
        puts "$check: FAIL, no clock arrival at the registers of $clock_name"
        exit 1
    }
    set mean_arrival($clock_name) [expr {$arrival_sum(all) / $register_count(all)}]
    set top_mean [expr {$register_count(top) ? $arrival_sum(top) / $register_count(top) : 0.0}]
    puts [format "$check: mean clock arrival of %s %.1f ps over %d registers, %.1f ps over the top's own %d" \
        $clock_name $mean_arrival($clock_name) $register_count(all) $top_mean $register_count(top)]
}

# Time a sample of each group's buffers
# The worst hold path through a buffer shows the clock arrivals that it pads.
set samples 10
foreach group $groups {
    set group_members $members($group)
    if {[llength $group_members] == 0} {
        continue
    }
    set step [expr {max(1, [llength $group_members] / $samples)}]
    set sums {launch 0.0 capture 0.0 crpr 0.0 mean 0.0 hold 0.0 slack 0.0 paths 0}
    for {set index 0} {$index < [llength $group_members] && [dict get $sums paths] < $samples} {incr index $step} {
        set buffer [lindex $group_members $index]
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
        if {$path_end eq ""} {
            continue
        }
        set start [get_property $path_end startpoint]
        set start_name [get_full_name $start]
        set start_instance [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
        if {[dict exists $register_clock $start_instance]} {
            set launch [get_property [dict get $register_clock $start_instance] arrival_min_rise]
            set launch_kind "launch clock"
        } else {
            set launch [get_property [lindex [get_property $path_end points] 0] arrival]
            set launch_kind "port reference"
        }
        set capture [expr {[$path_end target_clk_delay] * 1e12}]
        set crpr [expr {[$path_end check_crpr] * 1e12}]
        set hold [expr {[$path_end margin] * 1e12}]
        set slack [get_property $path_end slack]
        set mean $mean_arrival([get_name [get_property $path_end endpoint_clock]])
        puts [format "$check: %s sample %s, %s to %s, %s %.1f ps, capture clock %.1f ps (%+.1f ps on the mean), CRPR %.1f ps, hold time %.1f ps, slack %.1f ps" \
            $group [get_full_name $buffer] $start_name [get_full_name [get_property $path_end endpoint]] \
            $launch_kind $launch $capture [expr {$capture - $mean}] $crpr $hold $slack]
        foreach {key value} [list launch $launch capture $capture crpr $crpr mean $mean hold $hold slack $slack] {
            dict set sums $key [expr {[dict get $sums $key] + $value}]
        }
        dict incr sums paths
    }
    set paths [dict get $sums paths]
    if {$paths == 0} {
        puts "$check: FAIL, no hold path through the $group buffers"
        exit 1
    }
    foreach key {launch capture crpr mean hold slack} {
        set average($key) [expr {[dict get $sums $key] / $paths}]
    }
    puts [format "$check: %s mean of %d samples, capture %.1f ps, late by %.1f ps on its launch with CRPR and by %.1f ps on the mean arrival, hold time %.1f ps, slack %.1f ps" \
        $group $paths $average(capture) [expr {$average(capture) - $average(launch) + $average(crpr)}] \
        [expr {$average(capture) - $average(mean)}] $average(hold) $average(slack)]
}

puts "$check: PASS, [llength $buffers] hold buffers, fabric $count(fabric), scan $count(scan),\
    boundary $count(boundary), other $count(other)"
