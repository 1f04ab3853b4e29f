# Floorplan and scan check

set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/pb_port/config.mk"}]
set layout_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/pb_port/3_3_place.def"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures 0

proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc pass {text} {
    puts "check_floorplan: ok   $text"
}

# Read the flow's settings
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        fail "setting $key is missing"
        return ""
    }
    dict get $settings $key
}
puts "check_floorplan: $layout_file against $settings_file"

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting VT_FLAVOURS] {
    read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
foreach macro [setting MACRO_NAMES] {
    read_lef $platform/lef/$macro.lef
}
read_def $layout_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization
# The floorplan is sized for 53% from the synthesized cells with their scan
# form. Taps, the scan_en tree and repair buffers come on top, and rounding to
# whole rows and sites moves it by under half a point, so the placed design
# may lie from 1 point under to 5 points over the target.
set target [setting CORE_UTILIZATION]
if {$target != 53} {
    fail "CORE_UTILIZATION is $target, the target is 53"
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < 52.0 || $utilization > 58.0} {
    fail [format "utilization %.1f%% lies outside 52 to 58%%" $utilization]
} else {
    pass [format "utilization %.1f%% (%.0f um2 of cells and macros over a core of %.0f um2)" $utilization $cell_area $core_area]
}

# Macros on the grids and clear of each other
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
if {$grid < 1} {
    set grid 1
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
}

# Keep-outs
# No standard cell may stand within a halo of a macro.
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo + 1}]
    set right [expr {[$box xMax] + $halo - 1}]
    set bottom [expr {[$box yMin] - $halo + 1}]
    set top [expr {[$box yMax] + $halo - 1}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
            fail "macros [$inst getName] and [$other getName] are closer than a halo"
        }
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
            incr crowded
        }
    }
}
if {$crowded} {
    fail "$crowded cells stand inside a macro's halo"
} else {
    pass "no cell inside the [setting MACRO_HALO] um halos of [llength $macros] macros"
}

# Data macros in facing pairs
# Each pair is a mirrored macro (MY) to the west and an R0 macro to the east,
# one pin channel apart, all on one row.
set data_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {if {[[$inst getMaster] getName] eq "fakeram_256x128"} {set inst} else continue}]]
if {[llength $data_macros] != 8} {
    fail "[llength $data_macros] data macros, not 8"
} else {
    set channel [expr {round([setting PIN_CHANNEL] * $dbu)}]
    set paired 1
    foreach {west east} $data_macros {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) are no MY and R0 pair"
            set paired 0
        }
        if {abs($gap - $channel) > $site_width} {
            fail "pin channel of [um $gap] um between [$west getName] and [$east getName]"
            set paired 0
        }
        if {[[$west getBBox] yMin] != [[[lindex $data_macros 0] getBBox] yMin] || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
            fail "data macros [$west getName] and [$east getName] are off the row"
            set paired 0
        }
    }
    if {$paired} {
        pass "8 data macros in 4 facing pairs across [setting PIN_CHANNEL] um channels"
    }
}

# Pin sides
# mac_ pins on the south edge, all others on the north, and the clock at the
# centre of the north edge within a track.
set misplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [$term getBBox]
    if {[string match mac_* $name]} {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$on_edge} {
        if {$misplaced < 10} {
            fail "pin $name is on the wrong edge"
        }
        incr misplaced
    }
}
set clock_box [[$block findBTerm core_clk] getBBox]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $centre) > 0.048 * $dbu} {
    fail "core_clk is not at the centre of the north edge"
    incr misplaced
}
if {!$misplaced} {
    pass "signal pins on their edges, core_clk at the centre"
}

# Scan chains
# Follow each chain from scan_in through SI and QN, past buffers and
# inverters that repair may have put in.
proc next_scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found $port
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops [llength [lmap inst $cells {if {[regexp {^DFF} [[$inst getMaster] getName]]} {set inst} else continue}]]
if {$plain_flops} {
    fail "$plain_flops flops have no scan form"
}
set chains [setting SCAN_CHAINS]
if {$chains != 4} {
    fail "SCAN_CHAINS is $chains, the partition has four chains"
}
set sync_pattern [setting SCAN_SYNC_FIRST_STAGE]
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set loads [next_scan_loads [$port getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && [string match *dbInst* [lindex $loads 0]]} {
        set last [lindex $loads 0]
        incr length
        set loads [next_scan_loads [[$last findITerm QN] getNet]]
        if {$length > $scan_flops} break
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain breaks after $length flops, at [lmap load $loads {$load getName}]"
        continue
    }
    if {$last ne "" && [string match $sync_pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr stitched $length
    pass "chain $chain runs through $length flops to scan_out\[$chain\]"
}
if {$stitched != $scan_flops} {
    fail "the chains hold $stitched of $scan_flops scan flops"
}

# Routing layers
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne "M6"} {
    fail "MAX_ROUTING_LAYER is $top_layer, signals end at M6"
}
set top_level [[[$db getTech] findLayer M6] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
if {$high} {
    fail "$high shapes above M6"
} else {
    pass "pins and grid stay at or below M6, signals are limited to $top_layer"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
