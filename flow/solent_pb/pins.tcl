# Top pin placement

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set margin [um [[$block getCoreArea] xMin]]
set vertical $::env(IO_LAYER_VERTICAL)
set horizontal $::env(IO_LAYER_HORIZONTAL)

# Find the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $partitions]]
set strip_bottom 0
foreach name $names {
  set strip_bottom [expr {max($strip_bottom, [um [[[dict get $partitions $name] getBBox] yMax]])}]
}

# Pin placement procedures
# Pins are placed by centre, which the placer moves onto the die edge, so its notes on snapping are left out.
suppress_message PPL 70
proc track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }
proc spread {ports low high offset pitch} {
  set count [llength $ports]
  set gap [expr {($high - $low) / $count}]
  set places {}
  for {set k 0} {$k < $count} {incr k} {
    lappend places [track [expr {$low + ($k + 0.5) * $gap}] $offset $pitch]
  }
  return $places
}
proc ports_like {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  lsort -dictionary $found
}

# MAC pins below their partition pins
# Each mac{p}_ pin takes the x of the partition's own mac_ pin, so the port buffer and wire run straight down.
set index 0
foreach name $names {
  foreach port [ports_like "mac${index}_*"] {
    set inner [string map [list "mac${index}_" "mac_"] $port]
    set box [[[dict get $partitions $name] findITerm $inner] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer $vertical -location [list $x 0] -force_to_die_boundary
  }
  incr index
}

# Fabric pins above their link's partition
# Cell bits follow the order of the partition's enq_ pins below, and the request and grant pins
# gather at the end nearest the allocator at the die's centre.
set index 0
foreach name $names {
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  if {[um [$box xMax]] < $die_width / 2} {
    set centre [um [$box xMax]]
  } else {
    set centre [um [$box xMin]]
  }
  set keyed {}
  foreach port [ports_like "fab${index}_*"] {
    set inner [string map [list "fab${index}_data" enq_data "fab${index}_side" enq_side "fab${index}_valid" enq_valid] $port]
    set term [$inst findITerm $inner]
    if {$term ne "NULL"} {
      set pin_box [$term getBBox]
      set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    } else {
      set x $centre
    }
    lappend keyed [list $x $port]
  }
  set ordered [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set places [spread $ordered [um [$box xMin]] [um [$box xMax]] 0.012 0.048]
  foreach port $ordered x $places {
    place_pin -pin_name $port -layer $vertical -location [list $x $die_height] -force_to_die_boundary
  }
  incr index
}

# Core clock and reset at the centre of the north edge
set centre [track [expr {$die_width / 2}] 0.012 0.048]
place_pin -pin_name core_clk -layer $vertical -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $vertical -location [list [expr {$centre + 0.48}] $die_height] \
  -force_to_die_boundary

# West pins across the strip
# Telemetry runs at the south of the strip, the register port with reg_clk in its middle above it,
# then scan.
set register_ports [ports_like "reg_*"]
set register_ports [lsearch -all -inline -not -exact $register_ports reg_clk]
set half [expr {[llength $register_ports] / 2}]
set west_ports [concat [ports_like "tel_*"] [lrange $register_ports 0 [expr {$half - 1}]] reg_clk \
  [lrange $register_ports $half end] [ports_like "scan_*"]]
set places [spread $west_ports $strip_bottom [expr {$die_height - $margin}] 0.012 0.048]
foreach port $west_ports y $places {
  place_pin -pin_name $port -layer $horizontal -location [list 0 $y] -force_to_die_boundary
}

# Check that every pin is placed
set loose [lmap term [$block getBTerms] { expr {[llength [$term getBPins]] ? [continue] : [$term getName]} }]
if {[llength $loose]} {
  error "pins: [llength $loose] pins have no place, such as [lindex $loose 0]"
}
puts "pins: [llength [$block getBTerms]] pins placed"

write_db $::env(STAGE_OUTPUT)
