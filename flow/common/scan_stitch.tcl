# Scan chain stitching

source $::env(FLOW_COMMON)/read_design.tcl

# Rough placement to order the chains by
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Scan flops in a serpentine over bands of the core
# Bands of ten rows run west to east and back, so that each link of a chain
# joins near neighbours.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "stitch: $count scan flops for $chains chains"
}
puts "stitch: $count scan flops in $chains chains"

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

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $term connect $net
    }
    return $net
}

# Free a scan output from its tie cell
proc free_output {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} return
    $term disconnect
    foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitch, keeping a synchronizer's first stage off the end of a chain
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 3 }]
    set end [lindex $members end]
    if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$end getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        puts "stitch: chain $chain would end on [$end getName], swapped with its neighbour"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "stitch: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
    set first [expr {$last + 1}]
}

write_db $::env(STAGE_OUTPUT)
