# Top clock tree

source $::env(FLOW_COMMON)/read_design.tcl
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
estimate_parasitics -placement

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc um {value} { ord::dbu_to_microns $value }
proc centre_of {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Find the clock entry, the partitions' clock pins and their root gates
set clock_port [$block findBTerm core_clk]
lassign [centre_of [$clock_port getBBox]] entry_x entry_y
set root_net [$clock_port getNet]
set strip_bottom 0.0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [um [[$inst getBBox] yMax]])}]
    lappend partitions $inst
  }
}
set strip_top [um [[$block getCoreArea] yMax]]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set gate_master [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
set pins {}
set gates {}
foreach partition $partitions {
  set pin [$partition findITerm core_clk]
  set gate [driver_of [$pin getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock: [$partition getName] is not clocked by a root gate"
  }
  lappend pins [centre_of [$pin getBBox]]
  lappend gates $gate
}
puts [format "clock: entry at %.1f %.1f um, strip from %.1f to %.1f um" $entry_x $entry_y $strip_bottom $strip_top]

# Take every sink off the port net
set sinks {}
foreach term [$root_net getITerms] {
  lappend sinks $term
  $term disconnect
}
set local_gates {}
set registers {}
foreach term $sinks {
  set inst [$term getInst]
  if {[lsearch -exact $gates $inst] >= 0} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend local_gates $inst
  } else {
    lappend registers $term
  }
}
puts "clock: [llength $registers] registers and [llength $local_gates] local gates on the ungated clock"

# Spine buffers and nets
# A net never takes its driver's name, since sign-off's timer then finds no parasitics for it.
set spine_master [[ord::get_db] findMaster $::env(SPINE_BUF_CELL)]
set spine_nets {}
set spine_insts {}
proc spine_buffer {name x y input} {
  global block spine_master spine_nets spine_insts
  set inst [odb::dbInst_create $block $spine_master clock_spine_$name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clock_spine_${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend spine_nets $net
  lappend spine_insts $inst
  return $net
}

# Drop from the entry to the middle of the strip
set spine_y [expr {($strip_bottom + $strip_top) / 2}]
set tap_y [expr {$strip_bottom + 2 * $row_height}]
set stage $::env(SPINE_STAGE)
set entry_net [spine_buffer entry $entry_x [expr {$strip_top - 2 * $row_height}] $root_net]

# Run each half to the clock pin of its middle partition, then branch to its three taps
# The three branches of a half get the same number of stages, so that only the wire differs.
set leaf_nets {}
set feed_nets {}
foreach side {west east} members {{0 1 2} {3 4 5}} {
  set quarter_x [lindex $pins [lindex $members 1] 0]
  set run [expr {abs($quarter_x - $entry_x)}]
  set count [expr {max(1, int(ceil($run / $stage)))}]
  set net $entry_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$entry_x + ($quarter_x - $entry_x) * $index / double($count)}]
    set net [spine_buffer ${side}_$index $x $spine_y $net]
  }
  set branch_length 0.0
  foreach member $members {
    lassign [lindex $pins $member] pin_x pin_y
    set branch_length [expr {max($branch_length, abs($pin_x - $quarter_x) + $spine_y - $tap_y)}]
  }
  set branch_count [expr {max(1, int(ceil($branch_length / $stage)))}]
  foreach member $members {
    lassign [lindex $pins $member] pin_x pin_y
    set across [expr {abs($pin_x - $quarter_x)}]
    set length [expr {$across + $spine_y - $tap_y}]
    set branch $net
    for {set index 0} {$index < $branch_count} {incr index} {
      set travel [expr {$length * $index / double($branch_count)}]
      if {$travel <= $across} {
        set x [expr {$quarter_x + ($pin_x > $quarter_x ? 1 : -1) * $travel}]
        set y $spine_y
      } else {
        set x $pin_x
        set y [expr {$spine_y - ($travel - $across)}]
      }
      set branch [spine_buffer tap${member}_$index $x $y $branch]
    }
    # End each branch on two buffers above the pin, one for the root gate alone
    # Driven straight from the branch, the root gate, the top's feed and the local gates' feeds
    # put about 90 fF and 300 ps of wire delay on the branch's last net. One leaf buffer for all of
    # them still took 63 to 106 ps routed (run r020), so the root gate now has its own, and the top's
    # rows and local gates hang on the other, whose delay the padding below absorbs.
    dict set leaf_nets $member [spine_buffer leaf$member $pin_x $spine_y $branch]
    dict set feed_nets $member [spine_buffer feed$member [expr {$pin_x + 2.0}] $spine_y $branch]
    puts [format "clock: tap %d at %.1f um, %.0f um from the entry in %d stages" $member $pin_x \
      [expr {$entry_y - $spine_y + $run + $length}] [expr {2 + $count + $branch_count}]]
  }
}

# Spine rules on M6 and M7
# The outer branch of each half, to partition 0 or 5, gets a rule of its own: its wire runs clear of
# the half-run, which the inner branch runs beside, so at one spacing it picks up less coupling.
set spine_layers [string map {- :} $::env(SPINE_LAYERS)]
create_ndr -name spine_rule -width [list $spine_layers $::env(SPINE_WIDTH)] \
  -spacing [list $spine_layers $::env(SPINE_SPACING)]
create_ndr -name spine_outer_rule -width [list $spine_layers $::env(SPINE_WIDTH)] \
  -spacing [list $spine_layers $::env(SPINE_OUTER_SPACING)]
foreach net $spine_nets {
  set rule [expr {[regexp {^clock_spine_tap[05]_\d+_out$} [$net getName]] ? "spine_outer_rule" : "spine_rule"}]
  assign_ndr -ndr $rule -net [$net getName]
}

# Put each root gate on its tap, just above its partition's pin
foreach gate $gates partition $partitions member {0 1 2 3 4 5} {
  lassign [lindex $pins $member] pin_x pin_y
  $gate swapMaster $gate_master
  place_at $gate [expr {$pin_x - 1.0}] $tap_y
  [$gate findITerm CLK] connect [dict get $leaf_nets $member]
}

# Hang the top's registers and local gates on the nearest tap
# The centre column lies halfway between taps 2 and 3, so the nearest tap would split the
# allocator's one-cycle loops between the two halves of the spine. The whole column hangs on tap 2.
set column_half [expr {$::env(CENTRE_WIDTH) / 2.0}]
proc nearest_member {x} {
  global pins entry_x column_half
  if {abs($x - $entry_x) <= $column_half} {
    return 2
  }
  set best 0
  for {set member 1} {$member < 6} {incr member} {
    if {abs($x - [lindex $pins $member 0]) < abs($x - [lindex $pins $best 0])} {
      set best $member
    }
  }
  return $best
}

# Split each tap's registers into a grid of small groups
# One tree over a tap's whole share of the strip (206 x 150 um, up to 960 registers) came out 230 to
# 450 ps deep. Each row of the grid gets a buffer on the tap, and each cell of the grid a feed
# buffer at its registers' centre with a tree of its own. The fabric links' pin registers form groups
# of their own in the link band, so that every one of them gets a short tree of the same depth and
# the inputs, which are timed from the mean arrival, need no hold delay for a late group.
set rows $::env(TOP_GRID_ROWS)
set columns $::env(TOP_GRID_COLUMNS)
set row_pitch [expr {($strip_top - $strip_bottom) / $rows}]
set groups {}
foreach term $registers {
  lassign [centre_of [[$term getInst] getBBox]] x y
  set member [nearest_member $x]
  set span [expr {[lindex $pins 1 0] - [lindex $pins 0 0]}]
  set offset [expr {$x - [lindex $pins $member 0] + $span / 2}]
  set column [expr {min($columns - 1, max(0, int(floor($offset * $columns / $span))))}]
  set row [expr {min($rows - 1, max(0, int(floor(($y - $strip_bottom) / $row_pitch))))}]
  set kind [expr {[regexp {^u_fab_in\d\.} [string map {\\ {}} [[$term getInst] getName]]] ? "fabric" : "logic"}]
  dict lappend groups "$member $row $column $kind" $term
}
set cts_master [[ord::get_db] findMaster $::env(CTS_BUF_CELL)]
set row_nets {}
set top_nets {}
foreach key [lsort [dict keys $groups]] {
  lassign $key member row column kind
  set terms [dict get $groups $key]
  if {![dict exists $row_nets "$member $row"]} {
    set inst [odb::dbInst_create $block $spine_master clock_row_${member}_$row]
    place_at $inst [lindex $pins $member 0] [expr {$strip_bottom + ($row + 0.5) * $row_pitch}]
    [$inst findITerm A] connect [dict get $feed_nets $member]
    set net [odb::dbNet_create $block clock_row_${member}_${row}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    dict set row_nets "$member $row" $net
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [centre_of [[$term getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name clock_top_${member}_${row}_$column[expr {$kind eq "fabric" ? "_fabric" : ""}]
  set inst [odb::dbInst_create $block $cts_master $name]
  place_at $inst [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
  [$inst findITerm A] connect [dict get $row_nets "$member $row"]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  dict lappend top_nets $member $net
}
dict for {member nets} $top_nets {
  set count 0
  foreach net $nets {
    incr count [expr {[llength [$net getITerms]] - 1}]
  }
  puts [format "clock: tap %d feeds %d registers of the top in %d groups" $member $count [llength $nets]]
}

# Move each local gate to the centre of its registers
# Placement left the gates of fabric links 2 and 3 at one end of their 170 um rows of data
# registers, and their trees came out 90 ps deeper than the other links' (run r033). Those links'
# input registers were then clocked 50 ps after the mean of the top's port registers.
foreach gate $local_gates {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [centre_of [[$term getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count > 0} {
    place_at $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# Feed each local gate from its tap
set local_feeds {}
foreach gate $local_gates {
  lassign [centre_of [$gate getBBox]] x y
  set member [nearest_member $x]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_CELL)] clock_local_[llength $local_feeds]]
  place_at $inst $x [expr {$y + $row_height}]
  [$inst findITerm A] connect [dict get $feed_nets $member]
  set net [odb::dbNet_create $block [$inst getName]_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lappend local_feeds [list $member $inst $gate]
}

# Legalize and hold the spine
detailed_placement
foreach inst [concat $spine_insts $gates] {
  $inst setPlacementStatus FIRM
}

# Arrivals
proc arrival {pin} { get_property $pin arrival_max_rise }
proc sinks_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $name]} {
        lappend queue [output_net $inst]
      } elseif {[string match SDFH* $name]} {
        lappend pins [get_pins [$term getName]]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / max([llength $pins], 1)}
}
proc pin_arrival {member} {
  arrival [get_pins [[lindex $::partitions $member] getName]/core_clk]
}
proc delay_before {inst name} {
  global block row_height
  lassign [centre_of [$inst getBBox]] x y
  set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins [get_pins [$inst getName]/A] \
    -location [list $x [expr {$y - $row_height}]] -buffer_name $name -net_name ${name}_out]
  $block findInst [get_full_name $buffer]
}

# Pad the shorter branches of the spine
# The middle branch of each half has no wire across, so delay buffers go in front of its first
# buffer until its root gate is clocked within 15 ps of the latest one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc gate_arrival {member} {
  arrival [get_pins [[lindex $::gates $member] getName]/CLK]
}
set latest [tcl::mathfunc::max {*}[lmap member {0 1 2 3 4 5} { gate_arrival $member }]]
set padding {}
foreach member {0 1 2 3 4 5} {
  set head [$block findInst clock_spine_tap${member}_0]
  for {set round 0} {$round < 12 && [gate_arrival $member] < $latest - 15} {incr round} {
    set head [delay_before $head clock_pad_${member}_$round]
    dict set padding $member [expr {$round + 1}]
    estimate_parasitics -placement
  }
}
foreach member {0 1 2 3 4 5} {
  puts [format "clock: root gate %d at %.1f ps, %d delay buffers" $member [gate_arrival $member] \
    [expr {[dict exists $padding $member] ? [dict get $padding $member] : 0}]]
}

# Take each partition's pin off its gate's tree
# Left on the gate's net, the pin was hung two levels down and everything was balanced against its
# insertion, which put the pin 114 to 153 ps after the gate and every register 100 ps late. The pin
# goes straight on the gate once the trees stand.
foreach partition $partitions {
  [$partition findITerm core_clk] disconnect
}

# Trees below the root gates, the top's feeds, the local gates and reg_clk
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach gate $gates {
  lappend tree_nets [[output_net $gate] getName]
}
dict for {member nets} $top_nets {
  foreach net $nets {
    lappend tree_nets [$net getName]
  }
}
foreach feed $local_feeds {
  lappend tree_nets [[output_net [lindex $feed 2]] getName]
}

# Build the trees by skew alone
# The padding below sets every group's arrival, so the builder is kept from skewing clocks for the
# data paths.
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) -no_timing -clk_nets $tree_nets
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put each pin back on its gate, and the boundary registers behind a buffer of their own
set boundary_buffers {}
foreach gate $gates partition $partitions member {0 1 2 3 4 5} {
  set net [output_net $gate]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [get_pins [$term getName]]
    }
  }
  [$partition findITerm core_clk] connect $net
  set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $loads -location [centre_of [$gate getBBox]] \
    -buffer_name clock_boundary_$member -net_name clock_boundary_${member}_out]
  dict set boundary_buffers $member [$block findInst [get_full_name $buffer]]
}
estimate_parasitics -placement
foreach member {0 1 2 3 4 5} {
  puts [format "clock: %s pin at %.1f ps, root gate at %.1f ps" [[lindex $partitions $member] getName] \
    [pin_arrival $member] [gate_arrival $member]]
}

# Bring every group of registers to the partition's flops
# A partition's flops are clocked PARTITION_INSERTION after its pin. The boundary registers below each
# gate, the top's registers on the tap and each local gate's registers are delayed to that time.
set targets {}
foreach member {0 1 2 3 4 5} {
  dict set targets $member [expr {[pin_arrival $member] + $::env(PARTITION_INSERTION)}]
}
set feeds {}
foreach member {0 1 2 3 4 5} {
  set inst [dict get $boundary_buffers $member]
  lappend feeds [list $member $inst [output_net $inst]]
}
dict for {member nets} $top_nets {
  foreach net $nets {
    lappend feeds [list $member [driver_of $net] $net]
  }
}
foreach feed $local_feeds {
  lassign $feed member inst gate
  lappend feeds [list $member $inst [output_net $gate]]
}
set heads {}
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach feed $feeds {
    lassign $feed member inst net
    set target [dict get $targets $member]
    if {[mean_arrival [sinks_below $net]] < $target - 15} {
      set head [expr {[dict exists $heads [$inst getName]] ? [dict get $heads [$inst getName]] : $inst}]
      dict set heads [$inst getName] [delay_before $head [$inst getName]_delay_$round]
      incr added
    }
  }
  if {$added == 0} break
}
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed member inst net
  set below [sinks_below $net]
  puts [format "clock: %-16s tap %d, %5d registers at %.1f ps against %.1f ps" [$inst getName] $member \
    [llength $below] [mean_arrival $below] [dict get $targets $member]]
}

# Legalize and hold the hand-placed cells
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(spine|pad|row|top|local|boundary)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets [lmap net $spine_nets { $net getName }]]
check_placement -verbose

# Report the spine's stages and each tap's registers
estimate_parasitics -placement
foreach inst $spine_insts {
  puts [format "clock: %-22s in at %6.1f ps, out at %6.1f ps" [$inst getName] \
    [arrival [get_pins [$inst getName]/A]] [arrival [get_pins [$inst getName]/Y]]]
}
set all_registers {}
foreach gate $gates member {0 1 2 3 4 5} {
  set groups [list boundary [sinks_below [output_net $gate]]]
  if {[dict exists $top_nets $member]} {
    set below {}
    foreach net [dict get $top_nets $member] {
      lappend below {*}[sinks_below $net]
    }
    lappend groups top $below
  }
  foreach {kind below} $groups {
    set values [lmap pin $below { arrival $pin }]
    lappend all_registers {*}$values
    puts [format "clock: tap %d %-8s %5d registers, arrival %.1f to %.1f ps, mean %.1f ps" $member $kind \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
puts [format "clock: core_clk registers of the top, arrival %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$all_registers] [tcl::mathfunc::max {*}$all_registers]]

source $::env(FLOW_COMMON)/tree_sdc.tcl
source flow/solent_pb/scan_enable.tcl
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
