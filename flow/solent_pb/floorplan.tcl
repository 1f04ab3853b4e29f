# Top floorplan

source $::env(FLOW_COMMON)/read_libraries.tcl
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $partitions]]
set master [[dict get $partitions [lindex $names 0]] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
puts "floorplan: [llength $names] partitions [$master getName], $partition_width x $partition_height um"

# Size the die from the partition row
# Partition origins lie on a 0.432 um grid, the common multiple of the 54 nm site and the 48 nm M5
# pitch, so their pins stay on the top's tracks. The step is rounded down, which keeps every
# channel under its width.
set grid 0.432
set row_height 0.27
set step [snap_down [expr {$partition_width + $::env(CHANNEL_WIDTH)}] $grid]
set first_x [snap_up $::env(EDGE_MARGIN) $grid]
set partition_y [snap_up $::env(SOUTH_MARGIN) $row_height]
set die_width [snap_up [expr {2 * $first_x + ([llength $names] - 1) * $step + $partition_width}] $grid]
set strip_bottom [expr {$partition_y + $partition_height + $::env(MACRO_HALO)}]
set die_height [snap_up [expr {$strip_bottom + $::env(STRIP_HEIGHT) + $::env(CORE_MARGIN)}] $row_height]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, strip from y %.2f" \
  $die_width $die_height [expr {$step - $partition_width}] $strip_bottom]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions in one row along the south edge
set index 0
foreach name $names {
  set x [expr {$first_x + $index * $step}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [dict get $partitions $name] setPlacementStatus FIRM
  incr index
}

# Cut rows and add taps
# Row pieces narrower than a channel are dropped, so no top logic lands beside the partitions, where it
# would only lengthen the crossbar. The rows below the partitions stay for the MAC port buffers.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(CHANNEL_WIDTH)

write_db $::env(STAGE_OUTPUT)
