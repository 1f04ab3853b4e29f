# Allocator reservation patch on the routed kit-update top

source $::env(ECO_COMMON)/read_design.tcl
source $::env(ECO_COMMON)/placement.tcl
read_spef $::env(STAGE_SPEF)
source $::env(ECO_PATCH_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix u_alloc.u_reserve
set clock_buffer $::env(ECO_CLOCK_BUFFER)
set leaf_size $::env(ECO_LEAF_SIZE)

# Give way with fill and decap
remove_fill
global_route -start_incremental

# Names in the database escape their brackets
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Registers of the released design by name, without synthesis's type suffix
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp {^(u_alloc\.[^$]+|u_rst\.reset_centre)\$} $plain -> base]} {
        dict set registers $base $inst
    }
}
if {[dict size $registers] == 0} {
    error "patch: no allocator registers found"
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "patch: no register $name"
    }
    dict get $::registers $name
}

proc output_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName] drives nothing"
    }
    return $net
}

# Trace a register's data input back past buffers to the logic that drives it
proc data_net {inst} {
    set net [[$inst findITerm D] getNet]
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            error "patch: [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Map the shell's ports to the routed database's nets
# Each register's QN net carries its complement, as the shell expects.
set port_nets {}
set masked_outputs {}
foreach port $eco_ports {
    lassign $port direction name
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "patch: cannot read port $name"
    }
    switch $base {
        clk {
            continue
        }
        reset_n {
            set net [output_net [register u_rst.reset_centre]]
        }
        grant_n - lock_n - lock_ok_n - request_n {
            set net [output_net [register "u_alloc.[string range $base 0 end-2]\[$bit\]"]]
        }
        link_sop_n - port_sop_n {
            set net [output_net [register "u_alloc.[string range $base 0 end-2]\[$bit\]"]]
        }
        nonzero_n {
            set net [output_net [register "u_alloc.g_voq\[$bit\].u_voq.nonzero"]]
        }
        grant_next {
            set net [data_net [register "u_alloc.grant\[$bit\]"]]
        }
        eligible_lock_ok_n {
            set net [odb::dbNet_create $block [escaped "$prefix.eligible_lock_ok_n\[$bit\]"]]
            dict set masked_outputs $bit $net
        }
        default {
            error "patch: no rule for port $name"
        }
    }
    dict set port_nets $name $net
}
puts "patch: [dict size $port_nets] ports mapped to the database"

# Tell a load that leads through buffers to scan inputs alone
proc scan_load {term} {
    if {[[$term getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$term getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set loads 0
    set scan 0
    foreach next [[[$inst findITerm Y] getNet] getITerms] {
        if {[$next isOutputSignal]} continue
        incr loads
        incr scan [scan_load $next]
    }
    if {$scan != 0 && $scan != $loads} {
        error "patch: buffer [$inst getName] feeds both scan and logic"
    }
    expr {$loads > 0 && $scan == $loads}
}

# Move the wavefront's loads of each lock_ok register to the masked term
# The scan path to the next flop on the chain, hold buffers included, stays
# on the register.
set touched_nets {}
set moved 0
dict for {bit masked} $masked_outputs {
    set original [output_net [register "u_alloc.lock_ok\[$bit\]"]]
    foreach term [$original getITerms] {
        if {[$term isOutputSignal] || [$term getMTerm] eq "NULL"} continue
        if {[scan_load $term]} continue
        $term disconnect
        $term connect $masked
        incr moved
    }
    lappend touched_nets $original $masked
}
puts "patch: $moved wavefront inputs moved to the masked lock_ok terms"

# Create the new cells, flops as scan flops of the same drive
set scan_enable_net [[[register "u_alloc.lock_ok\[0\]"] findITerm SE] getNet]
set new_cells {}
set new_flops {}
set inner_nets {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst_name [escaped "u_alloc.$name"]
    if {![string match u_reserve.* $name]} {
        set inst_name [escaped "$prefix.$name"]
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        set master SDFHx${drive}_ASAP7_75t_$flavour
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "patch: no cell $master"
    }
    set inst [odb::dbInst_create $block $master_object $inst_name]
    if {$inst eq "NULL"} {
        error "patch: $inst_name exists already"
    }
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} continue
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet [escaped "$prefix.$net_name"]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [escaped "$prefix.$net_name"]]
                lappend inner_nets $net
            }
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "patch: $master has no pin $pin"
        }
        $term connect $net
        lappend touched_nets $net
    }
    if {[string match SDFH* $master]} {
        [$inst findITerm SE] connect $scan_enable_net
        lappend new_flops $inst
    }
    lappend new_cells $inst
}
puts "patch: [llength $new_cells] cells created, [llength $new_flops] of them scan flops, [llength $inner_nets] new nets"

# Spread the new cells among the fixed ones by global placement, then legalize
# Pulled to the middle of their nets, the new cells overfilled the routing of
# the allocator's column, and held to a fence around it they still
# overflowed it. Spread over the core at the target density they route
# clean, and the loop's cells are brought back below.
proc spread_new_cells {cells density} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_placement -incremental -skip_io -density $density
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts [format "patch: %d cells spread at density %.2f, %d held" [llength $cells] $density [llength $locked]]
}
global_connect
spread_new_cells $new_cells $::env(ECO_PLACE_DENSITY)

# Bring the cells on the allocation loop back beside the allocator: the
# cone of the masked term back to its flops, and the cells that take this
# cycle's grants with the flops that they feed
set new_set {}
foreach inst $new_cells {
    dict set new_set [$inst getName] $inst
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
set loop_set {}
set frontier {}
set forward {}
dict for {name net} $port_nets {
    if {[string match eligible_lock_ok_n* $name]} {
        lappend frontier [driver_of $net]
    } elseif {[string match grant_next* $name]} {
        foreach term [$net getITerms] {
            lappend forward [$term getInst]
        }
    }
}

# Follow this cycle's grants forward through the new logic to its flops
while {[llength $forward]} {
    set inst [lindex $forward 0]
    set forward [lrange $forward 1 end]
    if {![dict exists $new_set [$inst getName]] || [dict exists $loop_set [$inst getName]]} continue
    dict set loop_set [$inst getName] $inst
    if {[is_flop $inst]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            lappend forward [$load getInst]
        }
    }
}

# Follow the masked term back to its flops
while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$inst eq "" || ![dict exists $new_set [$inst getName]] || [dict exists $loop_set [$inst getName]]} continue
    dict set loop_set [$inst getName] $inst
    if {[is_flop $inst]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        lappend frontier [driver_of [$term getNet]]
    }
}
set loop_cells [dict values $loop_set]

# Place each loop cell at the middle of its placed neighbours: first the
# ones beside existing cells, then outwards along the cone, then twice more
# with every neighbour in place
proc loop_neighbours {inst} {
    set neighbours {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || [$term getMTerm] eq "NULL"} continue
        if {[[$term getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $::new_set $name] && ![dict exists $::loop_set $name]} continue
            lappend neighbours $neighbour
        }
    }
    return $neighbours
}
proc move_to_middle {inst neighbours} {
    set sum_x 0
    set sum_y 0
    foreach neighbour $neighbours {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $neighbours]}] [expr {$sum_y / [llength $neighbours]}]
}
set resolved {}
set pending $loop_cells
while {[llength $pending]} {
    set still {}
    foreach inst $pending {
        set placed {}
        foreach neighbour [loop_neighbours $inst] {
            if {![dict exists $loop_set [$neighbour getName]] || [dict exists $resolved [$neighbour getName]]} {
                lappend placed $neighbour
            }
        }
        if {[llength $placed]} {
            move_to_middle $inst $placed
            dict set resolved [$inst getName] 1
        } else {
            lappend still $inst
        }
    }
    if {[llength $still] == [llength $pending]} {
        error "patch: [llength $still] loop cells reach no placed cell"
    }
    set pending $still
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $loop_cells {
        move_to_middle $inst [loop_neighbours $inst]
    }
}

# Legalize with every new cell free to give way to the loop's cells
place_new_cells $new_cells
puts "patch: [llength $loop_cells] cells of the allocation loop placed beside their registers"

# Keep the far loads off the nets of the allocation loop
# The allocator's request, nonzero and lock registers and the loop's own
# cells drive the wavefront or the mask, while the rest of the new logic
# spreads further out. A buffer beside each such driver takes the new loads
# that are off the loop, so that their wire does not slow the loop.
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolated 0
set isolation_cells {}
set loop_drivers {}
dict for {name net} $port_nets {
    if {[regexp {^(request_n|nonzero_n|lock_n|lock_ok_n|grant_next)\[} $name]} {
        dict set loop_drivers [$net getName] $net
    }
}
foreach inst $loop_cells {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            dict set loop_drivers [[$term getNet] getName] [$term getNet]
        }
    }
}
dict for {net_name net} $loop_drivers {
    set far {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[dict exists $new_set [$inst getName]] && ![dict exists $loop_set [$inst getName]]
            && [[$term getMTerm] getName] ne "SI"} {
            lappend far $term
        }
    }
    if {[llength $far] == 0} continue
    set driver [driver_of $net]
    set buffer [odb::dbInst_create $block $isolation_master [escaped "$prefix.isolate_$isolated"]]
    set branch [odb::dbNet_create $block [escaped "$prefix.isolated_$isolated"]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach term $far {
        $term disconnect
        $term connect $branch
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend isolation_cells $buffer
    lappend touched_nets $net $branch
    incr isolated
}
global_connect
place_new_cells $isolation_cells
lappend new_cells {*}$isolation_cells
foreach inst $isolation_cells {
    dict set new_set [$inst getName] $inst
}
puts "patch: $isolated loop nets buffered off the rest of the new logic"

# Clock the new flops from a subtree of their own under the head of the
# allocator's clock group, with as many levels as the group's own tree, so
# that they join the group at its arrival. Hung on the allocator's leaves and
# their parents instead, the new loads made the allocator's registers 13 ps
# later and the top's register skew 4 ps worse.
set leaves {}
dict for {name inst} $registers {
    if {![string match u_alloc.* $name]} continue
    set leaf_net [[$inst findITerm CLK] getNet]
    dict set leaves [[driver_of $leaf_net] getName] [driver_of $leaf_net]
}
set leaf [lindex [dict values $leaves] 0]
set levels {}
set net [[$leaf findITerm A] getNet]
while {[llength $levels] < 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "patch: the allocator's leaf [$leaf getName] has no tree of two levels above it"
    }
    lappend levels $driver
    set net [[$driver findITerm A] getNet]
}
set group_head_net $net
set group_head [driver_of $net]
puts "patch: the allocator's clock group hangs on [$group_head getName], through [join [lmap inst $levels {$inst getName}] {, }]"

# Split into compact groups by halving along the longer side
proc bisect {insts size} {
    if {[llength $insts] <= $size} {
        return [list $insts]
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach inst $insts x $xs y $ys {
        lappend keyed [list [expr {$along == 0 ? $x : $y}] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

proc clock_buffer {name input loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] [escaped "$::prefix.$name"]]
    set net [odb::dbNet_create $block [escaped "$::prefix.${name}_out"]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set pin [expr {[$load findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set term [$load findITerm $pin]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $net
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend ::touched_nets $input $net
    return $buffer
}

set new_buffers {}
set leaf_buffers {}
set index 0
foreach group [bisect $new_flops $leaf_size] {
    lappend leaf_buffers [clock_buffer clkbuf_leaf_$index $group_head_net $group]
    incr index
}
set middle_buffers {}
set index 0
foreach group [bisect $leaf_buffers $::env(ECO_BRANCH_SIZE)] {
    lappend middle_buffers [clock_buffer clkbuf_branch_$index $group_head_net $group]
    incr index
}
set root [clock_buffer clkbuf_root $group_head_net $middle_buffers]
lassign [$group_head getLocation] x y
$root setLocation $x $y
set new_buffers [concat $leaf_buffers $middle_buffers [list $root]]
global_connect
place_new_cells $new_buffers
lappend new_cells {*}$new_buffers
puts "patch: [llength $leaf_buffers] leaf and [llength $middle_buffers] branch buffers for [llength $new_flops] new flops under [$group_head getName]"

# Find the chain of each allocator register, walking back to a scan input
# A chain enters a partition at its scan_in pin and leaves at the scan_out
# pin of the same index.
set chain_of {}
proc chain_source {inst} {
    set visited {}
    set path {}
    while 1 {
        if {[dict exists $::chain_of [$inst getName]]} {
            set chain [dict get $::chain_of [$inst getName]]
            break
        }
        lappend path [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            error "patch: chain walk reached block [$inst getName] from its output"
        }
        set term [$inst findITerm SI]
        if {$term eq "NULL"} {
            set term [$inst findITerm A]
        }
        if {$term eq "NULL"} {
            error "patch: chain walk reached [$inst getName], a [$master getName], after [lrange $path end-3 end]"
        }
        set net [$term getNet]
        set bterm ""
        foreach port [$net getBTerms] {
            set bterm $port
        }
        if {$bterm ne ""} {
            set chain [$bterm getName]
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "patch: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> bit
            set chain "[$inst getName]/scan_out\[$bit\]"
            break
        }
    }
    foreach name $path {
        dict set ::chain_of $name $chain
    }
    return $chain
}
set chain_members {}
dict for {name inst} $registers {
    if {![string match u_alloc.* $name]} continue
    dict lappend chain_members [chain_source $inst] $inst
}
puts "patch: the allocator's registers lie on [dict size $chain_members] chain segments"

# Stitch the new flops into those segments, nearest first, ahead of an
# allocator register of each segment
set segments [dict keys $chain_members]
set by_segment {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach segment $segments {
        foreach member [dict get $chain_members $segment] {
            lassign [$member getLocation] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $segment
                set best_distance $distance
            }
        }
    }
    dict lappend by_segment $best $flop
}
dict for {segment flops} $by_segment {
    set anchor [lindex [dict get $chain_members $segment] 0]
    set scan_in [$anchor findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    lassign [$anchor getLocation] x y
    set remaining $flops
    set order {}
    while {[llength $remaining]} {
        set best_index 0
        set best_distance ""
        set index 0
        foreach flop $remaining {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_index $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $remaining $best_index]
        set remaining [lreplace $remaining $best_index $best_index]
        lappend order $flop
        lassign [$flop getLocation] x y
    }
    # Walk from the anchor outwards, then link the far end to the old input
    foreach flop [lreverse $order] {
        [$flop findITerm SI] connect $previous
        lappend touched_nets $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $scan_in connect $previous
    lappend touched_nets $previous
    puts "patch: [llength $flops] new flops ahead of [$anchor getName] on segment $segment"
}

# Buffer the reset and scan enable nets, which now reach the new flops
set masters [master_snapshot]
repair_design
set repaired [changed_cells $masters]
place_new_cells $repaired
puts "patch: [llength $repaired] cells added or resized by the design-rule repair"
lappend new_cells {*}$repaired

# Route the touched nets again
set touched_nets [lsort -unique [concat $touched_nets [nets_of $new_cells]]]
unroute_nets $touched_nets
global_route -end_incremental
check_placement -verbose
puts "patch: [llength $new_cells] cells placed, [llength $touched_nets] nets to route again"

# Keep the list of new cells beside the database
set handle [open [file rootname $::env(STAGE_OUTPUT)].added w]
foreach inst $new_cells {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
