# Partition utilization

set layout $::env(CHECK_DEF)
set target 53.0

# The core is sized for 53% from the synthesized cells in their scan form.
# Taps and the repair buffers of placement come on top, and the core is
# rounded to whole rows and sites, so the placed partition may lie from one
# point under to five points over the target.
set lowest [expr {$target - 1.0}]
set highest [expr {$target + 5.0}]

puts "utilization: reading $layout"
foreach lef $::env(LEF_FILES) {
    if {![file readable $lef]} {
        puts "utilization: FAIL, missing $lef"
        exit 1
    }
    read_lef $lef
}
if {![file readable $layout]} {
    puts "utilization: FAIL, missing $layout"
    exit 1
}
read_def $layout

# Sum cells, taps and macros without fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
}
if {$count == 0 || $core_area <= 0.0} {
    puts "utilization: FAIL, no cells or no core in $layout"
    exit 1
}

set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization: %d instances, %.1f um2 over a core of %.1f um2" $count $cell_area $core_area]
if {$utilization < $lowest || $utilization > $highest} {
    puts [format "utilization: FAIL, %.1f%% (%.0f to %.0f%%)" $utilization $lowest $highest]
    exit 1
}
puts [format "utilization: PASS, %.1f%% (%.0f to %.0f%%)" $utilization $lowest $highest]
