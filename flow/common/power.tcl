# Taps and power grid

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tap_master TAPCELL_ASAP7_75t_R

# Taps, with rows cut a halo away from the macros
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Report rows that ended up without a tap
# Short rows beside the macros are the ones at risk, and a cell placed there
# would break the kit's tap distance.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        puts "power: row [$row getName] has no tap"
        incr bare
    }
}
if {$bare} {
    error "power: $bare rows without a tap"
}

source $::env(PDN_TCL)

# Stop on a supply pin off its net or a grid shape left apart
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "power: [$inst getName]/[[$term getMTerm] getName] has no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
