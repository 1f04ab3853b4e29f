# Port partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Hold scan_en low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Top boundary registers
# enq_, rb_, ts_ and the reset come from top registers clocked from a tap of
# this partition's gated clock route, which the top matches to the mean
# arrival here. Their clock-to-output (about 80 ps at SS) and the route down
# from the top strip (about 100 um, 150 ps with repeaters) fit well inside
# half a cycle, so each side gets 500 ps. The minimum of 0 ps rests on the
# top keeping that tap within the skew budget.
set boundary_inputs [get_ports {core_rst_n enq_* rb_valid rb_write rb_addr* rb_wdata* ts_now*}]
set_input_delay {*}$outside -max 500 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs

# rb_ responses and telemetry end in the top's boundary registers for this
# partition, on the same clock tap, so they get the same half cycle.
set boundary_outputs [get_ports {rb_rvalid rb_rdata* tel_*}]
set_output_delay {*}$outside -max 500 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# MAC interface
# mac_ pins run straight to the die's south pins, where the top's budget is
# 400 ps outside the die. The short route through the channel and the top's
# port buffer take another 50 ps, so the partition sees 450 ps.
set mac_inputs [get_ports {mac_ready mac_pause*}]
set_input_delay {*}$outside -max 450 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set mac_outputs [get_ports {mac_valid mac_data* mac_side*}]
set_output_delay {*}$outside -max 450 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Scan ports
# The scan inputs and outputs link flops of the top and of the neighbouring
# partitions, and the SI pins are timed at every edge, so they get the
# boundary registers' half cycle in this mode too.
set scan_ports_in [get_ports scan_in*]
set_input_delay {*}$outside -max 500 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set scan_ports_out [get_ports scan_out*]
set_output_delay {*}$outside -max 500 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out
