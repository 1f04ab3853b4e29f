# Channels between partitions

set layout $::env(CHECK_DEF)
set partition $::env(PARTITION)
set widest_allowed 12.0

puts "channels: reading $layout"
foreach lef $::env(LEF_FILES) {
    if {![file readable $lef]} {
        puts "channels: FAIL, missing $lef"
        exit 1
    }
    read_lef $lef
}
if {![file readable $layout]} {
    puts "channels: FAIL, missing $layout"
    exit 1
}
read_def $layout

# Collect the partitions, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] < 2} {
    puts "channels: FAIL, [llength $partitions] instances of $partition in $layout"
    exit 1
}
puts "channels: [llength $partitions] instances of $partition"

# Measure the gap between neighbours that share a stretch of height
set failures 0
set widest 0.0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set names "[$west getName] and [$east getName]"
    if {[$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]} {
        puts "channels: FAIL, $names do not face each other"
        incr failures
        continue
    }
    set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
    puts [format "channels: %.3f um between %s" $gap $names]
    if {$gap < 0.0} {
        puts "channels: FAIL, $names overlap"
        incr failures
    }
    set widest [expr {max($widest, $gap)}]
}

if {$failures || $widest > $widest_allowed} {
    puts [format "channels: FAIL, widest channel %.3f um (at most %.0f um)" $widest $widest_allowed]
    exit 1
}
puts [format "channels: PASS, widest channel %.3f um (at most %.0f um)" $widest $widest_allowed]
