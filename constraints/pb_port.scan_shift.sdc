# Port partition, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Hold scan_en high so that every scan flop loads from its SI pin.
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports
# scan_in and scan_out link this partition's chains to the top's and the
# neighbours' chains, and get 2.5 ns of the 10 ns shift cycle on each side.
set scan_ports_in [get_ports scan_in*]
set_input_delay {*}$outside -max 2500 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set scan_ports_out [get_ports scan_out*]
set_output_delay {*}$outside -max 2500 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# Functional ports
# Nothing is captured from them while shifting, but their paths are still
# timed, so they get the scan ports' share of the cycle.
set functional_inputs [get_ports {core_rst_n enq_* rb_valid rb_write rb_addr* rb_wdata* ts_now* mac_ready mac_pause*}]
set_input_delay {*}$outside -max 2500 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {rb_rvalid rb_rdata* tel_* mac_valid mac_data* mac_side*}]
set_output_delay {*}$outside -max 2500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
