# Top scan chains

source $::env(FLOW_COMMON)/read_design.tcl

set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]

# Sort the scan flops by clock
# Each flop's clock is traced back through buffers and gates to its port. The reg_clk flops form
# the last chain alone, so that no chain crosses between the clocks.
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq "reg_clk"} {
    lappend reg_flops [list $x $y $inst]
  } elseif {$port eq "core_clk"} {
    lappend core_flops [list $x $y $inst]
  } else {
    error "stitch: [$inst getName] has no clock from a port"
  }
}
puts "stitch: [llength $core_flops] core_clk flops, [llength $reg_flops] reg_clk flops"
if {[llength $core_flops] < $core_chains || [llength $reg_flops] == 0} {
  error "stitch: too few scan flops"
}

# Order flops in columns, up one and down the next, from east to west
# Columns 5.4 um wide keep each link of a chain short across the strip's height.
proc serpentine {flops} {
  set column [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set index [expr {-($x / $column)}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed { lindex $entry 2 }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

proc output_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Free a scan output port from the constant that the RTL gives it
# Synthesis drives the port from a tie cell through a buffer, so the buffers and ties left without
# a load go too. Left in place, the buffer's net keeps the port's name and reads as a second driver.
proc remove_unloaded_drivers {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded_drivers $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc free_output {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} return
  $term disconnect
  remove_unloaded_drivers $net
}

# Join a list of flops behind a net and return the last one's output
# A synchronizer's first stage never ends a segment, since whatever follows would load it.
proc join_flops {previous members chain} {
  set end [lindex $members end]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$end getName]]} {
    set members [lreplace $members end-1 end $end [lindex $members end-1]]
    puts "stitch: chain $chain would end on [$end getName], swapped with its neighbour"
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  return $previous
}

# Find the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

# Chains 0 to 3: chain k of each partition, west to east, then the top's core_clk flops
# The RTL already joins the partitions' chains, so that equivalence finds their scan inputs as
# written. The four chains take turns along one serpentine of the top's flops from the east end,
# so that each link is short and every chain ends at the west end next to its scan_out pin.
set ordered [serpentine $core_flops]
set chain_members {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members {}
  for {set index $chain} {$index < [llength $ordered]} {incr index $core_chains} {
    lappend members [lindex $ordered $index]
  }
  lappend chain_members $members
}

# Keep each synchronizer's second stage right behind its first, so that the first stage drives
# nothing but the second, in the chain too
proc follow_first_stages {chain_lists} {
  set block [ord::get_db_block]
  set seconds {}
  foreach members $chain_lists {
    foreach inst $members {
      if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
        set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
        if {$second ne "NULL"} {
          dict set seconds $inst $second
        }
      }
    }
  }
  set moved [dict values $seconds]
  set result {}
  foreach members $chain_lists {
    set kept {}
    foreach inst $members {
      if {[lsearch -exact $moved $inst] >= 0} continue
      lappend kept $inst
      if {[dict exists $seconds $inst]} {
        lappend kept [dict get $seconds $inst]
      }
    }
    lappend result $kept
  }
  return $result
}
set chain_members [follow_first_stages $chain_members]

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lindex $chain_members $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach partition $partitions {
    set scan_input [$partition findITerm "scan_in\[$chain\]"]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$partition findITerm "scan_out\[$chain\]"] "[$partition getName]_scan_out_$chain"]
  }
  set previous [join_flops $previous $members $chain]
  free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "stitch: chain $chain has [llength $partitions] partition chains and [llength $members] top flops"
}

# Chain 4: the reg_clk flops alone
set chain $core_chains
set members [lindex [follow_first_stages [list [serpentine $reg_flops]]] 0]
set previous [join_flops [port_net "scan_in\[$chain\]"] $members $chain]
free_output "scan_out\[$chain\]"
[$block findBTerm "scan_out\[$chain\]"] connect $previous
puts "stitch: chain $chain has [llength $members] reg_clk flops"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(STAGE_OUTPUT)
