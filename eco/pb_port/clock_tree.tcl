# Clock step of the partition

# Resize the upper levels of the tree until the registers are clocked no
# later than in the frozen layout. A whole level is resized at once, which
# moves every register below it alike and keeps the spread.
set tree_sizes {BUFx12 BUFx12f BUFx16f BUFx24}
set pins [register_clock_pins]
set target [dict get $frozen_clock mean]
set spread_limit [expr {max([dict get $frozen_clock spread], [dict get [clock_figures $pins] spread]) + 1.0}]

# Find the buffers of each level below the clock pin
proc tree_levels {net} {
    set levels {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] $depth]
            } elseif {[regexp {^BUFx} $master]} {
                dict lappend levels $depth $inst
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $levels
}
set levels [tree_levels [[$block findBTerm core_clk] getNet]]

proc next_size {master} {
    global tree_sizes
    if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        return ""
    }
    set index [lsearch $tree_sizes $size]
    if {$index < 0 || $index + 1 >= [llength $tree_sizes]} {
        return ""
    }
    return [lindex $tree_sizes [expr {$index + 1}]]_$suffix
}

proc resize_level {insts} {
    set old {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set larger [next_size $master]
        if {$larger eq ""} {
            return ""
        }
        dict set old [$inst getName] $master
    }
    dict for {name master} $old {
        replace_cell $name [lindex [get_lib_cells */[next_size $master]] 0]
    }
    return $old
}

set figures [clock_figures $pins]
puts "clock_step: registers at [format_clock $figures], frozen mean [format %.1f $target] ps"
foreach depth [lsort -integer [dict keys $levels]] {
    if {$depth > 2} break
    set insts [dict get $levels $depth]
    while {[dict get $figures mean] > $target + 0.5} {
        set old [resize_level $insts]
        if {$old eq ""} break
        set trial [clock_figures $pins]
        if {[dict get $trial mean] >= [dict get $figures mean] || [dict get $trial spread] > $spread_limit} {
            dict for {name master} $old {
                replace_cell $name [lindex [get_lib_cells */$master] 0]
            }
            break
        }
        set figures $trial
        puts [format "clock_step: level %d, %d buffers to %s, registers at %s" $depth [llength $insts] \
            [[[lindex $insts 0] getMaster] getName] [format_clock $figures]]
    }
}
if {[dict get $figures mean] > $target + 0.5} {
    puts [format "clock_step: registers still %.1f ps later than frozen" [expr {[dict get $figures mean] - $target}]]
}
