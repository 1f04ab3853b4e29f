# Placed top report

source $::env(FLOW_COMMON)/read_design.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Count cells by kind
set counts [dict create logic 0 buffer 0 register 0 tap 0]
set areas [dict create logic 0.0 buffer 0.0 register 0.0 tap 0.0]
set macro_area 0.0
set strip_bottom 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    set strip_bottom [expr {max($strip_bottom, [um [[$inst getBBox] yMax]])}]
    continue
  }
  set kind logic
  if {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|INV)} $name]} {
    set kind buffer
  } elseif {[regexp {^(DFF|SDF|ICG)} $name]} {
    set kind register
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area_of $master]}]
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts register]}]
puts [format "report: %d cells without taps: %d logic, %d buffers and inverters, %d flops and clock gates; %d taps" \
  $cells [dict get $counts logic] [dict get $counts buffer] [dict get $counts register] [dict get $counts tap]]

# Utilization of the strip and the die
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $strip_bottom} {
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set strip_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [um [[$inst getBBox] yMin]] >= $strip_bottom} {
    set strip_area [expr {$strip_area + [area_of $master]}]
  }
}
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "report: strip rows %.0f um2 hold %.0f um2 of cells and taps, %.1f%%" \
  $row_area $strip_area [expr {100.0 * $strip_area / $row_area}]]
puts [format "report: die %.0f um2 holds %.0f um2 of partitions and %.0f um2 of cells, %.1f%%" \
  $die_area $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $die_area}]]

# Timing at the slow corner
proc slack_line {label} {
  puts [format "report: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
slack_line placed
check_setup -verbose

# Crossbar stages by name
# Registers of each stage are found by their unit's instance name.
proc registers_of {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]] && [get_property $cell is_sequential]} {
      lappend found $cell
    }
  }
  return $found
}
proc worst {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$path eq ""} {
    return [list "no path" "" ""]
  }
  list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
set crossbar {}
set centre_all {}
for {set link 0} {$link < 6} {incr link} {
  set link_registers [registers_of "^u_fab_in$link\\."]
  set centre [registers_of "^g_link\\\[$link\\\]\\.u_xbar_centre\\."]
  lappend centre_all {*}$centre
  lappend crossbar [list "link $link to centre" {*}[worst -from $link_registers -to $centre]]
}
for {set port 0} {$port < 6} {incr port} {
  set output [registers_of "^g_port\\\[$port\\\]\\.u_xbar_out\\."]
  lappend crossbar [list "centre to port $port" {*}[worst -from $centre_all -to $output]]
  lappend crossbar [list "port $port to partition" {*}[worst -from $output -to [get_pins u_port$port/enq_*]]]
}
foreach row $crossbar {
  puts [format "report: crossbar %-22s %8s ps  %s -> %s" {*}$row]
}

# Long paths
# The folder of the path list lies outside the build's own, so a clean checkout makes it here
file mkdir [file dirname $::env(PATHS_FILE)]
set paths [open $::env(PATHS_FILE) w]
puts $paths "Placed top, slow corner, 5% derates, 30 ps setup uncertainty, ideal clocks, placement parasitics"
puts $paths ""
puts $paths [format "%-10s %-6s %-70s %s" slack_ps cells start end]
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  set instances {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      dict set instances [get_full_name [get_property $pin instance]] 1
    }
  }
  puts $paths [format "%-10.1f %-6d %-70s %s" [get_property $path slack] [expr {[dict size $instances] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $paths ""
puts $paths "Crossbar stages, worst path of each"
foreach row $crossbar {
  puts $paths [format "%-22s %8s  %s -> %s" {*}$row]
}
puts $paths ""
close $paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $::env(PATHS_FILE)

# Congestion from a global route that is not kept
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
slack_line routed
set paths [open $::env(PATHS_FILE) a]
puts $paths "\nThe same design with parasitics from the global route\n"
close $paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $::env(PATHS_FILE)
