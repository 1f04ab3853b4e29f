# Final database, DEF and netlist

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

# Join every supply pin, fillers included
global_connect

set stem [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $stem.def

# Leave the cells without logic out of the netlist
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $stem.v
puts "final: wrote $stem.odb, $stem.def and $stem.v"
