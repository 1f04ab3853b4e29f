# Top clock tree

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc centre_of {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc loads_of {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend pins [get_pins [$term getName]]
    }
  }
  return $pins
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
}

# Find the clock entry and the root gates
set clock_port [$block findBTerm core_clk]
lassign [centre_of [$clock_port getBBox]] entry_x entry_y
set root_net [$clock_port getNet]
set strip_bottom 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [um [[$inst getBBox] yMax]])}]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_root_gate* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 6} {
  error "clock: found [llength $gates] root gates, not 6"
}
puts [format "clock: entry at %.1f %.1f um, 6 root gates" $entry_x $entry_y]

# Size up the root gates and put them in a row under the clock pin
set gate_master [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$entry_x + ($index - 2.5) * 2.16}]
  set y [expr {floor(($entry_y - 3 * $row_height) / $row_height) * $row_height}]
  $gate swapMaster $gate_master
  $gate setLocation [expr {round($x * 1000)}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $gate setPlacementStatus PLACED
  incr index
}

# Route each root gate to its partition's clock pin
# A chain of trunk buffers runs at a fixed height to above the pin and down to a tap just north of
# it. The tap drives the pin and the top's boundary registers of that partition, so that they share
# the route with the partition's own flops.
set trunk_y [expr {$strip_bottom + 70.0}]
set tap_y [expr {$strip_bottom + 2 * $row_height}]
set taps {}
set feeds {}
create_ndr -name trunk_rule -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach gate $gates {
  set net [output_net $gate]
  set pin ""
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set pin $term
    }
  }
  if {$pin eq ""} {
    error "clock: [$gate getName] drives no partition"
  }
  set partition [[$pin getInst] getName]
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  lassign [centre_of [$gate getBBox]] gate_x gate_y
  set across [expr {abs($pin_x - $gate_x)}]
  set down [expr {$gate_y - $tap_y}]
  set length [expr {$across + $down}]
  set stages [expr {max(2, int(ceil($length / $::env(TRUNK_SPACING))))}]
  set step [expr {$length / $stages}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set travel [expr {$stage * $step}]
    if {$travel <= $across} {
      set x [expr {$gate_x + ($pin_x > $gate_x ? 1 : -1) * $travel}]
      set y [expr {$gate_y - ($gate_y - $trunk_y) * $travel / max($across, 1.0)}]
    } else {
      set x $pin_x
      set y [expr {$trunk_y - ($trunk_y - $tap_y) * ($travel - $across) / max($down - ($gate_y - $trunk_y), 1.0)}]
    }
    if {$stage == $stages} {
      set x $pin_x
      set y $tap_y
    }
    set name "${partition}_trunk_$stage"
    set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUF_CELL) -load_pins [loads_of $net] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    set net [output_net [$block findInst [get_full_name $buffer]]]
    if {$stage < $stages} {
      assign_ndr -ndr trunk_rule -net [$net getName]
    }
    if {$stage == $stages - 1} {
      dict set feeds $partition [$net getName]
    }
  }
  lappend taps [$net getName]
  puts [format "clock: %s route %.0f um in %d stages, tap %s" $partition $length $stages [$net getName]]
}

# Hang the rest of the top on its own trunk from the entry
set other_loads {}
foreach term [$root_net getITerms] {
  if {[lsearch -exact $gates [$term getInst]] < 0 && ![$term isOutputSignal]} {
    lappend other_loads [get_pins [$term getName]]
  }
}
set top_buffer [insert_buffer -buffer_cell $::env(TRUNK_BUF_CELL) -load_pins $other_loads \
  -location [list $entry_x [expr {$entry_y - 8 * $row_height}]] -buffer_name top_trunk -net_name top_trunk]
set top_net [output_net [$block findInst [get_full_name $top_buffer]]]

# Local gates of the ungated trunk
set local_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} {
    lappend local_nets [[output_net $inst] getName]
  }
}
puts "clock: [llength $local_nets] local gates on the top trunk"

# Keep the hand-placed routes as they are
detailed_placement
foreach inst [$block getInsts] {
  if {[string match *_trunk_* [$inst getName]] || [lsearch -exact $gates $inst] >= 0} {
    $inst setPlacementStatus FIRM
  }
}

# Trees below the taps, the top trunk, the local gates and reg_clk
# reg_clk has to be listed too, or its 140 flops stay on the bare port net (352 ps of slew).
set register_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) \
  -clk_nets [concat $taps [list [$top_net getName] [$register_net getName]] $local_nets]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Even out the routes
# Delay buffers go in front of each tap until its pin is clocked within 15 ps of the latest one.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc pin_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
    }
  }
  return $arrivals
}
proc delay_before {pins location name} {
  set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUF_CELL) -load_pins $pins \
    -location $location -buffer_name $name -net_name $name]
  [ord::get_db_block] findInst [get_full_name $buffer]
}
proc driver_of {net_name} {
  foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals [pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {partition arrival} $arrivals {
    if {$arrival < $latest - 15} {
      set feed [dict get $feeds $partition]
      lassign [centre_of [[driver_of $feed] getBBox]] x y
      set buffer [delay_before [loads_of [$block findNet $feed]] [list $x [expr {$y - $row_height}]] \
        ${partition}_delay_$round]
      dict set feeds $partition [[output_net $buffer] getName]
      incr added
    }
  }
  if {$added == 0} break
}
dict for {partition arrival} [pin_arrivals] {
  puts [format "clock: %s pin at %.1f ps" $partition $arrival]
}

# Report the clock arrival of each group of sinks
# Each register is traced back through the tree to the trunk or tap that feeds it.
proc source_of {net roots} {
  while {[lsearch -exact $roots [$net getName]] < 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
      }
    }
  }
  $net getName
}
set roots [concat $taps [list [$top_net getName]]]
proc arrival_groups {roots} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set term [$inst findITerm core_clk]
    } elseif {[string match SDFH* [$master getName]]} {
      set term [$inst findITerm CLK]
    } else {
      continue
    }
    set root [source_of [$term getNet] $roots]
    if {$root eq ""} continue
    set kind [expr {[$master isBlock] ? "pin" : "flops"}]
    dict lappend groups "$root $kind" [get_property [get_pins [$term getName]] arrival_max_rise]
  }
  return $groups
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Feed each local gate early enough for its own subtree
# The tree builder does not balance a listed gate's subtree against the ungated branch, which left
# the gated registers up to 300 ps after the rest. Each local gate is taken off the tree and fed
# from the trunk's root by a chain of trunk buffers, padded with delay buffers until its registers
# meet the ungated ones.
proc sinks_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $name]} {
        lappend queue [output_net $inst]
      } elseif {[string match SDFH* $name]} {
        lappend pins [get_pins [$term getName]]
      }
    }
  }
  return $pins
}
proc arrival {pin} { get_property $pin arrival_max_rise }
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / max([llength $pins], 1)}
}
proc chain_to {source_net pin_name from to spacing name} {
  set block [ord::get_db_block]
  set target [$block findITerm $pin_name]
  $target disconnect
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set master [[ord::get_db] findMaster $::env(TRUNK_BUF_CELL)]
  set net $source_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $target connect $net
  return $stages
}
estimate_parasitics -placement
set direct [sinks_below $top_net]
set direct_mean [mean_arrival $direct]
set top_name [get_full_name $top_buffer]
lassign [centre_of [[$block findInst $top_name] getBBox]] root_x root_y
foreach net_name $local_nets {
  set gate [driver_of $net_name]
  set gate_name [$gate getName]
  set below [sinks_below [$block findNet $net_name]]
  set depth [expr {[mean_arrival $below] - [arrival [get_pins $gate_name/CLK]]}]
  lassign [centre_of [$gate getBBox]] gate_x gate_y
  set stages [chain_to $top_net $gate_name/CLK [list $root_x $root_y] [list $gate_x [expr {$gate_y + $row_height}]] \
    $::env(TRUNK_SPACING) ${gate_name}_feed]
  set target [expr {$direct_mean - $depth}]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    if {[arrival [get_pins $gate_name/CLK]] >= $target - 15} break
    delay_before [list [get_pins $gate_name/CLK]] [list $gate_x [expr {$gate_y + $row_height}]] ${gate_name}_delay_$round
  }
  puts [format "clock: local gate %s fed in %d stages and %d delays, registers at %.1f ps against %.1f ps" \
    $gate_name $stages $round [mean_arrival $below] $direct_mean]
}

# Meet the taps' registers with the top's own trunk
# Delay buffers go in front of the later of the two, at the entry.
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set groups [arrival_groups $roots]
  set boundary {}
  foreach tap $taps {
    lappend boundary {*}[dict get $groups "$tap flops"]
  }
  set top_mean [mean [dict get $groups "[$top_net getName] flops"]]
  set boundary_mean [mean $boundary]
  if {abs($top_mean - $boundary_mean) < 20} break
  if {$top_mean < $boundary_mean} {
    set pins [list [get_pins [get_full_name $top_buffer]/A]]
  } else {
    set pins {}
    foreach gate $gates {
      lappend pins [get_pins [$gate getName]/CLK]
    }
  }
  set buffer [delay_before $pins [list $entry_x [expr {$entry_y - 5 * $row_height}]] entry_delay_$round]
  if {$top_mean < $boundary_mean} {
    set top_buffer [get_cells [$buffer getName]]
  }
}
puts [format "clock: top trunk registers at %.1f ps, boundary registers at %.1f ps" $top_mean $boundary_mean]

# Clock the root gates' control registers between the gates and the top
# A root gate at the entry is clocked about 1 ns before the top's registers, and its enable comes from
# them, so the enable would miss by 300 ps. Its control registers get their own buffer, fed from the
# gates' clock and delayed to a period less 300 ps after it, which leaves 300 ps for the enable and
# the rest of the period, less that skew, for the counters' inputs.
set gate_clock [[[lindex $gates 0] findITerm CLK] getNet]
set control_pins {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^g_port\[\d\]\.u_gate_ctrl\.} [string map {\\ {}} [$inst getName]]]} {
    lappend control_pins [$inst findITerm CLK]
    lassign [centre_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set control_count [llength $control_pins]
if {$control_count == 0} {
  error "clock: no control registers of the root gates found"
}
set control_driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUF_CELL)] gate_control_clock]
set control_x [expr {$sum_x / $control_count}]
set control_y [expr {$sum_y / $control_count}]
$control_driver setLocation [expr {round($control_x * [$block getDbUnitsPerMicron])}] [expr {round($control_y * [$block getDbUnitsPerMicron])}]
$control_driver setPlacementStatus PLACED
set control_net [odb::dbNet_create $block gate_control_clock]
$control_net setSigType CLOCK
[$control_driver findITerm Y] connect $control_net
foreach term $control_pins {
  $term disconnect
  $term connect $control_net
}
lassign [centre_of [[lindex $gates 0] getBBox]] gate_x gate_y
chain_to $gate_clock gate_control_clock/A [list $gate_x $gate_y] [list $control_x $control_y] $::env(TRUNK_SPACING) gate_control_feed
estimate_parasitics -placement
set gate_arrival [arrival [get_pins [[lindex $gates 0] getName]/CLK]]
set period [get_property [get_clocks core_clk] period]
set target [expr {$gate_arrival + $period - 300}]
set control_sinks [lmap term $control_pins { get_pins [$term getName] }]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  if {[mean_arrival $control_sinks] >= $target - 15} break
  delay_before [list [get_pins gate_control_clock/A]] [list $control_x [expr {$control_y - $row_height}]] gate_control_delay_$round
}
puts [format "clock: %d control registers of the root gates at %.1f ps, gates at %.1f ps" \
  $control_count [mean_arrival $control_sinks] $gate_arrival]

# Legalize and hold the hand-placed cells
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {_(trunk|delay|feed)_|^gate_control} [$inst getName]] || [lsearch -exact $gates $inst] >= 0} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
check_placement -verbose

estimate_parasitics -placement
set groups [arrival_groups $roots]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "clock: %-28s %5d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

source $::env(FLOW_COMMON)/tree_sdc.tcl
source flow/solent_pb/scan_enable.tcl
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
