# Macro placement

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Lengths below are in database units, snapped to sites and rows from the
# core's corner, which puts every macro on both grids.
proc to_dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}
proc on_sites {x} {
    global core site_width
    expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}
}
proc on_rows {y} {
    global core row_height
    expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc bank_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> bank]} {
        error "macros: no bank number in [$inst getName]"
    }
    return $bank
}

# Lowest row at or above y on which the macro's pins sit on their layer's
# tracks, since the router reaches a macro pin only on a track
proc on_pin_tracks {master y} {
    global row_height
    set block [ord::get_db_block]
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} break
    }
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set grid [$block findTrackGrid [$box getTechLayer]]
    set offset [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $offset}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [on_rows $y]
    for {set step 0} {$step < 64} {incr step} {
        if {($y + $centre - $offset) % $pitch == 0} {
            return $y
        }
        incr y $row_height
    }
    error "macros: no row puts the pins of [$master getName] on tracks"
}

proc place {inst x y orient} {
    global dbu
    set y [on_pin_tracks [$inst getMaster] $y]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s %s at (%.3f, %.3f)" [$inst getName] $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set data_macros [macros_of fakeram_256x128]
set link_macros [macros_of fakeram7_256x32]
set descriptor_macros [macros_of fakeram_256x64]
if {[llength $data_macros] != 8 || [llength $link_macros] != 4 || [llength $descriptor_macros] != 2} {
    error "macros: expected 8 data, 4 link and 2 descriptor RAMs, found [llength $data_macros], [llength $link_macros] and [llength $descriptor_macros]"
}
set data_master [$db findMaster fakeram_256x128]
set data_width [$data_master getWidth]
set data_height [$data_master getHeight]
set link_width [[$db findMaster fakeram7_256x32] getWidth]
set halo [to_dbu $::env(MACRO_HALO)]
set channel [to_dbu $::env(PIN_CHANNEL)]

# Pair the data macros by bank, low half to the west
# The pins lie on the west edge, so the western macro is mirrored (MY) and
# the two face each other across the bank's pin channel.
set banks {}
foreach inst $data_macros {
    dict lappend banks [bank_of $inst] $inst
}
if {[dict size $banks] != 4} {
    error "macros: data macros fall into [dict size $banks] banks, not four"
}

# Data row across the core, a little south of the middle
# The north side holds the link and descriptor RAMs besides the enqueue
# logic, so it gets the larger share of the height.
set pair_width [expr {2 * $data_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * 2 * $halo}]
set row_left [expr {[$core xMin] + ([$core dx] - $row_width) / 2}]
set row_bottom [on_pin_tracks $data_master [expr {[$core yMin] + round(0.4 * ([$core dy] - $data_height))}]]
set row_top [expr {$row_bottom + $data_height}]

set channel_west_edges {}
set channel_east_edges {}
set bank_index 0
foreach bank [lsort -integer [dict keys $banks]] {
    lassign [lsort -command {apply {{a b} {
        set a_high [regexp -nocase {hi|high|upper} [$a getName]]
        set b_high [regexp -nocase {hi|high|upper} [$b getName]]
        if {$a_high != $b_high} { return [expr {$a_high - $b_high}] }
        string compare [$a getName] [$b getName]
    }}} [dict get $banks $bank]] low high
    set low_left [on_sites [expr {$row_left + $bank_index * ($pair_width + 2 * $halo)}]]
    set high_left [on_sites [expr {$low_left + $data_width + $channel}]]
    place $low $low_left $row_bottom MY
    place $high $high_left $row_bottom R0
    lappend channel_west_edges [expr {$low_left + $data_width}]
    lappend channel_east_edges $high_left
    incr bank_index
}

# Link RAMs above the western macro of their bank, pins facing the channel
# Their read data leaves at their south end, next to the data macros'
# address pins at the top of the row, which keeps the link loop short.
set small_bottom [on_rows [expr {$row_top + 4 * $halo}]]
set bank_index 0
foreach inst [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $link_macros] {
    set left [on_sites [expr {[lindex $channel_west_edges $bank_index] - $link_width}]]
    if {$left + $link_width > [lindex $channel_west_edges $bank_index]} {
        set left [expr {$left - $site_width}]
    }
    place $inst $left $small_bottom MY
    incr bank_index
}

# Descriptor RAMs above the eastern macros of the two middle banks
set bank_index 1
foreach inst $descriptor_macros {
    place $inst [lindex $channel_east_edges $bank_index] $small_bottom R0
    incr bank_index
}

write_db $::env(STAGE_OUTPUT)
