# Pin placement

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Pins stand on the vertical M5 tracks at both edges
set layer M5
set track_pitch 0.048
set track_offset 0.012

# Bits of the given buses, each in ascending bit order
proc bits_of {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend matched [$term getName]
            }
        }
        if {$matched eq ""} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread pins evenly over a span of one edge, on tracks
proc spread {names from to y} {
    global layer track_pitch track_offset
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# North edge
# The register port, reset and scan pins come in at the west end, the cell
# and its sideband over the middle towards the enqueue logic, and the clock
# at the exact centre between the two halves of enq_data.
set centre [expr {round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set gap 1.0
set north_west [bits_of scan_en scan_in* scan_out* core_rst_n rb_valid rb_write rb_addr* rb_wdata* \
    enq_valid enq_error enq_side*]
set enq_bits [bits_of enq_data*]
set north_west [concat $north_west [lrange $enq_bits 0 127]]
set north_east [concat [lrange $enq_bits 128 end] [bits_of ts_now* rb_rvalid rb_rdata* tel_busy tel_depth*]]
spread $north_west $core_left [expr {$centre - $gap}] $die_height
place_pin -pin_name core_clk -layer $layer -location [list $centre $die_height] -force_to_die_boundary
spread $north_east [expr {$centre + $gap}] $core_right $die_height

# South edge
# Egress data in bit order under the read multiplexer, with the sideband and
# handshake at the west end.
set south [bits_of mac_valid mac_ready mac_pause* mac_side* mac_data*]
spread $south $core_left $core_right 0

set placed 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "pins: $placed of [llength [$block getBTerms]] ports placed"
}
puts "pins: $placed ports placed"

write_db $::env(STAGE_OUTPUT)
