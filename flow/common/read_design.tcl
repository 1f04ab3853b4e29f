# Design from an earlier stage

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

# Stop on a constraint that matches nothing
with_output_to_variable sdc_messages {
    read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages missing]} {
    error "read_design: $missing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)

# Leave scan_en free in the layout, so that the shift paths from the SI pins
# get hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
