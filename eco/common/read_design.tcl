# Routed database under the updated kit

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

# Add the cell libraries that the ECO may place and the frozen layout lacks
set present [lmap lib [[ord::get_db] getLibs] { $lib getName }]
foreach lef $::env(SC_LEFS) {
    if {[file rootname [file tail $lef]] ni $present} {
        read_lef -library $lef
    }
}

# Stop on a constraint that matches nothing
with_output_to_variable sdc_messages {
    read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages missing]} {
    error "eco: $missing"
}
source $::env(LAYER_RC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Read the banned cells from the kit's one list
set banned_cells {}
set handle [open $::env(BANNED_CELLS)]
foreach line [split [read $handle] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name ne ""} {
        lappend banned_cells $name
    }
}
close $handle
if {[llength $banned_cells] == 0} {
    error "eco: $::env(BANNED_CELLS) lists no cell"
}

# Bar the flow's weakest cells and every banned cell from repair
set_dont_use [concat $::env(DONT_USE_CELLS) $banned_cells]

# Leave scan_en free, as the flow does, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Constraints behind the built tree, and the level's own additions
source $::env(FLOW_COMMON)/tree_sdc.tcl
foreach script $::env(ECO_SDC_EXTRA) {
    source $script
}

# Routing layers that the level keeps for some nets
if {[info exists ::env(NET_LAYERS_TCL)]} {
    source $::env(NET_LAYERS_TCL)
}
