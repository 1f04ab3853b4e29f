# Placement of new and resized cells

# Remove fill and decap, which give way to new cells
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "eco: $removed fill and decap cells removed"
}

# Record every cell's master, to find what a step changed
proc master_snapshot {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the given cells while every other cell stays where it is
# Unchanged cells are LOCKED around the placer and PLACED again after it, so
# only new and resized cells move.
proc place_new_cells {cells} {
    set moving {}
    set fixed {}
    foreach inst $cells {
        dict set moving [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] in {FIRM FIXED}} {
            dict set fixed $inst [$inst getPlacementStatus]
        }
    }

    # Free resized clock cells for legalization, since a larger tap can overlap its neighbour
    dict for {inst status} $fixed {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {inst status} $fixed {
        $inst setPlacementStatus $status
    }
    set largest 0
    foreach inst $cells {
        lassign [dict get $moving [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
    }
    puts [format "eco: %d cells placed, %d locked, largest move %.2f um" [llength $cells] [llength $locked] \
        [ord::dbu_to_microns $largest]]
}

# Unroute nets whose pins changed or moved
proc unroute_nets {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: $count nets unrouted"
}

proc nets_of {cells} {
    set nets {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
            }
        }
    }
    lsort -unique $nets
}
