# Abstract and timing view of one corner

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
set corner_name [string tolower $::env(CORNER)]
write_timing_model -library_name ${name}_$corner_name $::env(VIEWS)/${name}_$corner_name.lib
puts "views: wrote ${name}_$corner_name.lib"
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
    puts "views: wrote $name.lef"
}
