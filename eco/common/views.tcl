# Abstract and timing view of one corner, from the ECO's parasitics

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
source $::env(LAYER_RC)
source $::env(ECO_COMMON)/clock.tcl

set name $::env(DESIGN_NAME)
set corner_name [string tolower $::env(CORNER)]
set spef $::env(VIEWS)/${name}_$corner_name.spef
file copy -force $::env(STAGE_SPEF) $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner_name [worst_slack -max] [worst_slack -min]]
puts "views: $corner_name clock [format_clock [clock_figures [register_clock_pins]]]"

write_timing_model -library_name ${name}_$corner_name $::env(VIEWS)/${name}_$corner_name.lib
puts "views: wrote ${name}_$corner_name.lib and ${name}_$corner_name.spef"
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
    puts "views: wrote $name.lef"
}
