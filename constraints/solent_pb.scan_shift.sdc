# Solent-PB top, scan shift

# Clocks, in ps
# The tester drives both clocks at 100 MHz, and they stay asynchronous because no chain crosses between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Shift mode
# Hold scan_en high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drive, and loads in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Register port and chain 4 on reg_clk
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[4]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_input_delay {*}$register -max 2500 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2500 $register_out
set_output_delay {*}$register -min 0 $register_out

# Every other port on core_clk
set core_in [get_ports {core_rst_n fab*_valid fab*_data[*] fab*_side[*] fab*_req[*] fab*_req_eop[*]
    mac*_ready mac*_pause[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {fab*_gnt[*] fab*_ready mac*_valid mac*_data[*] mac*_side[*] tel_depth*[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Clock crossings
# Functional data still crosses between the register port and the core in shift, through the same
# synchronizers as in the functional mode, so it keeps the same bound of one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
