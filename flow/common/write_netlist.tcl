# Netlist of a layout

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

# Take off the ports that the reference lacks, keeping their nets
set block [ord::get_db_block]
if {[info exists ::env(REMOVE_PORTS)]} {
    foreach term [$block getBTerms] {
        if {[string match $::env(REMOVE_PORTS) [$term getName]]} {
            puts "write_netlist: removing port [$term getName]"
            odb::dbBTerm_destroy $term
        }
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_OUTPUT)
