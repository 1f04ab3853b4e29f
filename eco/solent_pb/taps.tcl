# Clock step of the top

# Retune the taps to the partition's new latency
# Each group of top registers on a tap is clocked with the partition's flops
# below that tap. When the partition's registers moved, every group head is
# resized to move its registers by the same amount.
source $::env(PARTITION_LATENCY)
set shift $partition_latency_shift
if {abs($shift) < $::env(TAP_TOLERANCE)} {
    puts [format "taps: partition latency moved %.1f ps, taps kept" $shift]
    return
}
puts [format "taps: partition latency moved %.1f ps, taps retuned" $shift]

set tap_sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
}

proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                lappend queue [output_net $inst]
            } elseif {[$master isSequential]} {
                lappend pins [get_pins [$term getName]]
            }
        }
    }
    return $pins
}

proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / max([llength $pins], 1)}
}

foreach inst [$block getInsts] {
    if {![regexp {^clock_(boundary|top|local)_[0-9_]+$} [$inst getName]]} continue
    set pins [registers_below [output_net $inst]]
    if {[llength $pins] == 0} continue
    set name [$inst getName]
    if {![regexp {_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
    set target [expr {[mean_of $pins] + $shift}]
    unset_dont_touch [get_cells $name]
    set best ""
    foreach size $tap_sizes {
        replace_cell $name [lindex [get_lib_cells */${size}_$suffix] 0]
        set error [expr {abs([mean_of $pins] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best ${size}_$suffix
            set best_error $error
        }
    }
    replace_cell $name [lindex [get_lib_cells */$best] 0]
    set_dont_touch [get_cells $name]
    puts [format "taps: %-24s %s, %d registers at %.1f ps against %.1f ps" $name $best [llength $pins] \
        [mean_of $pins] $target]
}
