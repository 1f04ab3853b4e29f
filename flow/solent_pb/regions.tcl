# Top placement regions

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Find the partitions and the strip
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $partitions]]
set core [$block getCoreArea]
set strip_bottom 0
foreach name $names {
  set strip_bottom [expr {max($strip_bottom, [[[dict get $partitions $name] getBBox] yMax] + [dbu $::env(MACRO_HALO)])}]
}
set strip_top [$core yMax]
set link_band [dbu $::env(LINK_BAND_HEIGHT)]
set boundary_band [dbu $::env(BOUNDARY_BAND_HEIGHT)]

# Put a unit's registers into a region
# Only named cells carry their unit's name after flat synthesis, so the regions hold registers and
# clock gates, and the logic between them is added below. Names are matched without the escapes that
# the database keeps before brackets.
proc fence {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "regions: $name matches no cell ($pattern)"
  }
  puts [format "regions: %-8s %5d registers in %.1f x %.1f um at %.1f %.1f" $name $count \
    [um [expr {[lindex $box 2] - [lindex $box 0]}]] [um [expr {[lindex $box 3] - [lindex $box 1]}]] \
    [um [lindex $box 0]] [um [lindex $box 1]]]
  lappend ::fences $group
}
set fences {}

# Walk the logic behind a cell's inputs or outputs, up to the next registers
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}
proc cone {inst forward} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$forward ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set next [$other getInst]
        if {[sequential $next] || [dict exists $found $next]} continue
        dict set found $next 1
        lappend queue $next
      }
    }
  }
  dict keys $found
}

# Register port, its reset synchronizer and the telemetry output registers at the west end
# Each of the core reset's distribution registers sits in the region that it resets. Left free, the
# centre's went 250 um east of the centre column (a trial of run r022) and its reset missed by 220 ps.
set west_edge [expr {[$core xMin] + [dbu $::env(WEST_WIDTH)]}]
fence west [list [$core xMin] $strip_bottom $west_edge $strip_top] \
  {^(u_reg_front\.|u_reg_core\.|u_rst\.u_reg_sync\.|u_rst\.reg_reset|u_rst\.reset_west|u_telem_out\.tel_depth)}

# Centre column for the centre registers, allocator, timestamp and core reset synchronizer
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half [dbu [expr {$::env(CENTRE_WIDTH) / 2.0}]]
set column_west [expr {$centre - $half}]
set column_east [expr {$centre + $half}]
fence centre [list $column_west $strip_bottom $column_east [expr {$strip_top - $link_band}]] \
  {^(g_link\[\d\]\.u_xbar_centre\.|u_alloc\.|u_tstamp\.|u_rst\.u_core_sync\.|u_rst\.core_stage_n|u_rst\.reset_(centre|branch_centre|pending))}

# Link pin registers under each link's pins, the crossbar outputs, boundary registers and root gate counter above each partition
# The boxes stop at the west end's box and at the centre column. A port's crossbar registers and
# multiplexers fill the height between the link band and the boundary band, so that the broadcast
# wires that end on them spread over the strip instead of crowding one row. The timestamp, register
# bus and telemetry stages keep to the low band next to the partition's pins.
set index 0
foreach name $names {
  set box [[dict get $partitions $name] getBBox]
  set west [expr {max([$box xMin], $west_edge)}]
  set east [$box xMax]
  fence link$index [list $west [expr {$strip_top - $link_band}] $east $strip_top] "^(u_fab_in$index\\.|u_rst\\.reset_link\\\[$index\\\])"
  if {$west < $column_east && $east > $column_east} {
    set west $column_east
  }
  if {$west < $column_west && $east > $column_west} {
    set east $column_west
  }
  set boundary_top [expr {$strip_bottom + $boundary_band}]
  fence crossbar$index [list $west $boundary_top $east [expr {$strip_top - $link_band}]] \
    "^g_port\\\[$index\\\]\\.u_xbar_out\\."
  fence port$index [list $west $strip_bottom $east $boundary_top] \
    "^((g_port\\\[$index\\\]\\.(u_ts_boundary|u_gate_ctrl)|u_(telem_out|rb_fanout|rb_merge)\\.g_boundary\\\[$index\\\])\\.|u_rst\\.(reset_port|port_rst_n)\\\[$index\\\])"
  incr index
}

# Add the logic that runs between the registers of one region alone
# A crossbar multiplexer is unnamed and would drift towards its six inputs at the centre, which
# sends the select there and the result back. Logic that both feeds one region's registers and is
# fed by them joins that region. Logic on a wire from one region to another stays free, so that it
# can stand along the wire.
set feeds {}
set fed {}
foreach group $fences {
  foreach inst [$group getInsts] {
    foreach logic [cone $inst 0] {
      dict set feeds $logic $group 1
    }
    foreach logic [cone $inst 1] {
      dict set fed $logic $group 1
    }
  }
}
set joined 0
dict for {logic groups} $feeds {
  set group [dict keys $groups]
  if {[llength $group] == 1 && [dict exists $fed $logic $group] && [$logic getGroup] eq "NULL"} {
    $group addInst $logic
    incr joined
  }
}
puts "regions: $joined cells of logic join their region, [expr {[dict size $feeds] - $joined}] stay free"

# Keep the top's cells out of the south margin while they are placed
# The margin below the partitions is free space to the placer, which spread 272 registers of the
# register bus, telemetry and gate status pipelines into it (run r020), up to 200 um from the rest of
# their clock group, and their trees came out up to 180 ps late. The margin is blocked until the
# ports get their buffers after global placement.
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
  [expr {$strip_bottom - [dbu $::env(MACRO_HALO)]}]]
puts [format "regions: cells kept out of the %.1f um below the strip" [um [expr {$strip_bottom - [$core yMin]}]]]

write_db $::env(STAGE_OUTPUT)
