# Clock and slack of the frozen layout

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_RC)
source $::env(FLOW_COMMON)/tree_sdc.tcl
foreach script $::env(ECO_SDC_EXTRA) {
    source $script
}
read_spef $::env(STAGE_SPEF)
source $::env(ECO_COMMON)/clock.tcl

report_corners frozen
set figures [clock_figures [register_clock_pins]]
puts "eco: frozen clock [format_clock $figures]"

# Keep the figures for the clock step and the level above
set handle [open $::env(STAGE_OUTPUT) w]
puts $handle "set frozen_clock {$figures}"
close $handle
