# Clock arrival at the registers

# Registers of the level itself, without SRAMs and partitions
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "clock: no register clock pin found"
    }
    return $pins
}

# Mean, earliest and latest late arrival, and their spread
proc clock_figures {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        error "clock: no clock arrival at the registers"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    dict create mean $mean earliest $earliest latest $latest spread [expr {$latest - $earliest}] count [llength $values]
}

proc format_clock {figures} {
    format "mean %.1f ps, %.1f to %.1f ps, spread %.1f ps at %d registers" [dict get $figures mean] \
        [dict get $figures earliest] [dict get $figures latest] [dict get $figures spread] [dict get $figures count]
}

# Setup and hold of every corner loaded
proc report_corners {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set corner [expr {[llength [sta::scenes]] == 1 ? [string tolower $::env(CORNER)] : $name}]
        puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
}
