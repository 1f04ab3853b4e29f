# Banned cells replaced by allowed ones

source $::env(ECO_COMMON)/read_design.tcl
source $::env(ECO_COMMON)/placement.tcl
read_spef $::env(STAGE_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)

# Recipes by family
# A recipe is a small netlist of allowed cells, whose pins name the banned
# cell's pins or an inner net (n1). The first cell drives Y and keeps the
# banned instance's name, and the others take that name with _kit_ and their
# place in the list. The two-stage recipes lead some inputs through one cell
# alone and the others through two, while the recipes with an inverter or a
# third cell cost every input about one stage. Each is tried on the real
# output net, in order of size, and a later one is kept only where it adds
# slack to an instance with less than 50 ps, so that quiet logic keeps the
# smaller recipes.
set recipes {
    OAI22 {
        {{INVx2 {A n1 Y Y}} {OA22x2 {A1 A1 A2 A2 B1 B1 B2 B2 Y n1}}}
        {{OAI21x1 {A1 A1 A2 A2 B n1 Y Y}} {OR2x2 {A B1 B B2 Y n1}}}
        {{OAI21x1 {A1 B1 A2 B2 B n1 Y Y}} {OR2x2 {A A1 B A2 Y n1}}}
        {{OR2x2 {A n1 B n2 Y Y}} {NOR2x1 {A A1 B A2 Y n1}} {NOR2x1 {A B1 B B2 Y n2}}}
    }
    AOI22 {
        {{INVx2 {A n1 Y Y}} {AO22x2 {A1 A1 A2 A2 B1 B1 B2 B2 Y n1}}}
        {{AOI21x1 {A1 A1 A2 A2 B n1 Y Y}} {AND2x2 {A B1 B B2 Y n1}}}
        {{AOI21x1 {A1 B1 A2 B2 B n1 Y Y}} {AND2x2 {A A1 B A2 Y n1}}}
        {{AND2x2 {A n1 B n2 Y Y}} {NAND2x1 {A A1 B A2 Y n1}} {NAND2x1 {A B1 B B2 Y n2}}}
    }
    AOI211 {
        {{INVx2 {A n1 Y Y}} {AO211x2 {A1 A1 A2 A2 B B C C Y n1}}}
        {{AOI21x1 {A1 A1 A2 A2 B n1 Y Y}} {OR2x2 {A B B C Y n1}}}
        {{NOR3x1 {A n1 B B C C Y Y}} {AND2x2 {A A1 B A2 Y n1}}}
    }
    OAI211 {
        {{INVx2 {A n1 Y Y}} {OA211x2 {A1 A1 A2 A2 B B C C Y n1}}}
        {{OAI21x1 {A1 A1 A2 A2 B n1 Y Y}} {AND2x2 {A B B C Y n1}}}
        {{NAND3x1 {A n1 B B C C Y Y}} {OR2x2 {A A1 B A2 Y n1}}}
    }
    AOI31 {
        {{INVx2 {A n1 Y Y}} {AO31x2 {A1 A1 A2 A2 A3 A3 B B Y n1}}}
        {{AOI21x1 {A1 n1 A2 A3 B B Y Y}} {AND2x2 {A A1 B A2 Y n1}}}
    }
    OAI31 {
        {{INVx2 {A n1 Y Y}} {OA31x2 {A1 A1 A2 A2 A3 A3 B1 B Y n1}}}
        {{OAI21x1 {A1 n1 A2 A3 B B Y Y}} {OR2x2 {A A1 B A2 Y n1}}}
    }
    A2O1A1I {
        {{NAND2x1 {A n1 B C Y Y}} {AO21x1 {A1 A1 A2 A2 B B Y n1}}}
    }
    O2A1O1I {
        {{NOR2x1 {A n1 B C Y Y}} {OA21x2 {A1 A1 A2 A2 B B Y n1}}}
    }
}

# Candidates for a banned buffer, weakest first
set buffer_candidates {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}

proc buffer_delay {name} {
    expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}
}

proc lib_cell_of {master_name} {
    set cells [get_lib_cells */$master_name]
    if {[llength $cells] == 0} {
        error "replace: no Liberty cell $master_name"
    }
    lindex $cells 0
}

proc function_of {master_name pin} {
    get_property [get_lib_pins [get_full_name [lib_cell_of $master_name]]/$pin] function
}

# Evaluate a Liberty function for one set of input values
proc evaluate {function values} {
    set expression [string map {* " && " + " || "} $function]
    set expression [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {[dict get $values \1]}]
    expr $expression
}

# Prove a recipe equal to the banned cell over every input value
proc check_recipe {banned cells suffix} {
    set inputs {}
    foreach term [[[ord::get_db] findMaster $banned] getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
            lappend inputs [$term getName]
        }
    }
    set banned_function [function_of $banned Y]
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values {}
        set index 0
        foreach pin $inputs {
            dict set values $pin [expr {($code >> $index) & 1}]
            incr index
        }
        set nets $values
        foreach round $cells {
            foreach cell $cells {
                lassign $cell stem pins
                set cell_values {}
                foreach {pin source} $pins {
                    if {$pin ne "Y" && [dict exists $nets $source]} {
                        dict set cell_values $pin [dict get $nets $source]
                    }
                }
                if {[dict size $cell_values] == [dict size $pins] - 1} {
                    dict set nets [dict get $pins Y] [evaluate [function_of ${stem}_$suffix Y] $cell_values]
                }
            }
        }
        if {![dict exists $nets Y] || [dict get $nets Y] != [evaluate $banned_function $values]} {
            error "replace: the recipe [join $cells] differs from $banned at [join $values]"
        }
    }
}

# Build a recipe at a banned cell's place from its nets
proc build_recipe {cells nets base suffix x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set inner {}
    set insts {}
    set index 0
    foreach cell $cells {
        lassign $cell stem pins
        set master [$db findMaster ${stem}_$suffix]
        if {$master eq "NULL"} {
            error "replace: no ${stem}_$suffix in the libraries"
        }
        set new [odb::dbInst_create $block $master [expr {$index == 0 ? $base : "${base}_kit_$index"}]]
        foreach {pin source} $pins {
            if {[regexp {^n\d+$} $source]} {
                if {![dict exists $inner $source]} {
                    dict set inner $source [odb::dbNet_create $block ${base}_kit_$source]
                }
                [$new findITerm $pin] connect [dict get $inner $source]
            } elseif {[dict exists $nets $source]} {
                [$new findITerm $pin] connect [dict get $nets $source]
            }
        }
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        lappend insts $new
        incr index
    }
    list $insts [dict values $inner]
}

# Find the banned instances of the level
set banned_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        lappend banned_instances $inst
    }
}
puts "replace: [llength $banned_instances] banned instances in $level"

# Give way with fill and decap
remove_fill

global_route -start_incremental

# Replace each banned instance
set checked {}
set touched_nets {}
set new_cells {}
set counts {}
set record {}
foreach inst $banned_instances {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)(x\d+|xp\d+)_(ASAP7_75t_\w+)$} $master_name -> family drive suffix]} {
        error "replace: cannot read the cell name $master_name"
    }
    lassign [$inst getLocation] x y
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
            lappend touched_nets [$term getNet]
        }
    }
    dict incr counts $master_name

    # Swap a banned buffer for the allowed buffer nearest its delay at FF
    # Hold buffers exist for their delay, so the choice is the quickest
    # candidate that is no quicker than the banned cell on its own load.
    if {[string match HB* $family]} {
        set original [buffer_delay $name]
        set delays {}
        foreach candidate $buffer_candidates {
            set candidate_cell ${candidate}_$suffix
            if {[$db findMaster $candidate_cell] eq "NULL" || $candidate_cell in $banned_cells} continue
            replace_cell $name [lib_cell_of $candidate_cell]
            dict set delays $candidate_cell [buffer_delay $name]
        }
        set choice ""
        dict for {candidate_cell delay} $delays {
            if {$delay >= $original && ($choice eq "" || $delay < $chosen_delay)} {
                set choice $candidate_cell
                set chosen_delay $delay
            }
        }
        if {$choice eq ""} {
            dict for {candidate_cell delay} $delays {
                if {$choice eq "" || $delay > $chosen_delay} {
                    set choice $candidate_cell
                    set chosen_delay $delay
                }
            }
        }
        replace_cell $name [lib_cell_of $choice]
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        lappend record [format "%s %s %s %.1f %.1f" $name $master_name $choice $original $chosen_delay]
        continue
    }

    if {![dict exists $recipes $family]} {
        error "replace: no recipe for $master_name ($name)"
    }

    # Try each recipe on the output net, with the banned cell taken off it
    [$inst findITerm Y] disconnect
    set best ""
    foreach cells [dict get $recipes $family] {
        if {![dict exists $checked "$master_name $cells"]} {
            check_recipe $master_name $cells $suffix
            dict set checked "$master_name $cells" 1
        }
        lassign [build_recipe $cells $nets ${name}_trial $suffix $x $y] trial_cells trial_nets
        set slack [get_property [get_pins ${name}_trial/Y] slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e9
        }
        foreach cell $trial_cells {
            odb::dbInst_destroy $cell
        }
        foreach net $trial_nets {
            odb::dbNet_destroy $net
        }
        if {$best eq "" || ($slack > $best_slack && $best_slack < 50.0)} {
            set best $cells
            set best_slack $slack
        }
    }

    odb::dbInst_destroy $inst
    lassign [build_recipe $best $nets $name $suffix $x $y] cells inner
    lappend new_cells {*}$cells
    lappend touched_nets {*}$inner
    lappend record [format "%s %s %s %.1f" $name $master_name [join [lmap cell $cells {[$cell getMaster] getName}]] $best_slack]
}
dict for {master count} $counts {
    puts "replace: $count x $master"
}

# Place the new cells in free sites next to their old place
global_connect
place_new_cells $new_cells
check_placement -verbose

# Unroute the touched nets, so that the router takes them anew
set touched_nets [lsort -unique $touched_nets]
unroute_nets $touched_nets
global_route -end_incremental
puts "replace: [llength $new_cells] cells placed, [llength $touched_nets] nets to route again"

# Keep the list of replacements beside the database
set handle [open [file rootname $::env(STAGE_OUTPUT)].replaced w]
puts $handle [join $record \n]
close $handle

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
