# Routed ECO timing at the slow and fast corners

source $::env(ECO_COMMON)/read_design.tcl
source $::env(ECO_COMMON)/clock.tcl
read_spef $::env(STAGE_SPEF)
source $::env(CLOCK_REFERENCE)

report_corners eco
report_worst_slack -max
report_worst_slack -min
set figures [clock_figures [register_clock_pins]]
puts "eco: clock [format_clock $figures]"
puts "eco: frozen clock [format_clock $frozen_clock]"
set shift [expr {[dict get $figures mean] - [dict get $frozen_clock mean]}]
puts [format "eco: clock mean moved %+.1f ps, spread %+.1f ps" $shift \
    [expr {[dict get $figures spread] - [dict get $frozen_clock spread]}]]

# Keep the move for the level above
set handle [open $::env(STAGE_OUTPUT) w]
puts $handle [format "set partition_latency_shift %.2f" $shift]
close $handle
