# Floorplan

source $::env(FLOW_COMMON)/read_libraries.tcl
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Count cell area with every flop already in its scan form
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the target utilization
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set width [expr {sqrt($core_area)}]
set height $width
if {[info exists ::env(FLOORPLAN_LIMITS_TCL)]} {
    source $::env(FLOORPLAN_LIMITS_TCL)
    if {$least_core_width > $width} {
        puts [format "floorplan: macros need %.2f um of width" $least_core_width]
        set width $least_core_width
    }
    set height [expr {$core_area / $width}]
    if {$least_core_height > $height} {
        puts [format "floorplan: macros need %.2f um of height, utilization falls below target" $least_core_height]
        set height $least_core_height
    }
}

# Keep a frozen outline where the level sets one
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    set frozen_height [expr {$::env(CORE_ROWS) * $row_height}]
    if {[info exists least_core_height] && $frozen_height < $least_core_height} {
        puts [format "floorplan: FAIL, %d rows are lower than the %.2f um that the macros need" $::env(CORE_ROWS) $least_core_height]
        exit 1
    }
    puts [format "floorplan: core held at %d rows, %.1f%% utilization" $::env(CORE_ROWS) \
        [expr {100.0 * ($cell_area + $macro_area) / ($width * $frozen_height)}]]
    set height $frozen_height
}
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
    $cell_area $macro_area $core_width $core_height $rows $sites]

# Die, core and rows
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# Tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUTPUT)
