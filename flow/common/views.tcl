# Abstract and timing view of one corner

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl

set name $::env(DESIGN_NAME)
set corner_name [string tolower $::env(CORNER)]

# Parasitics from the routed wires where there are any, else from placement
# The routed layout is extracted once, in OpenROAD as sign-off does, and every
# corner's view reads that SPEF, since the kit has one set of rules.
if {[info exists ::env(VIEWS_SPEF)]} {
    set spef $::env(VIEWS)/${name}_$corner_name.spef
    file copy -force $::env(VIEWS_SPEF) $spef
    read_spef $spef
    puts "views: read ${name}_$corner_name.spef"
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner_name [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${name}_$corner_name $::env(VIEWS)/${name}_$corner_name.lib
puts "views: wrote ${name}_$corner_name.lib"
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
    puts "views: wrote $name.lef"
}
