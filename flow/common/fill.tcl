# Decap and filler cells

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

# Fill every gap in the rows, decap first where it fits
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master] || [string match FILLER* $master]} {
        dict incr counts [regsub {_ASAP7.*$} $master ""]
    }
}
puts "fill: [lsort -stride 2 $counts]"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
