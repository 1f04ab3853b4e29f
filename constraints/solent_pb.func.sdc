# Solent-PB top, functional mode

# Clocks, in ps
# core_clk enters at the centre of the north edge and runs along a balanced spine to a tap above
# each partition's clock pin. The partition's root gate stands at its tap, and the top's boundary
# registers for that partition hang below the gate, so they share the whole route with the
# partition's flops. The other top registers hang on the nearest tap.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Functional mode
# Hold scan_en low, because the chains never shift in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive, and loads in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Fabric links
set fabric_in [get_ports {fab*_valid fab*_data[*] fab*_side[*] fab*_req[*] fab*_req_eop[*]}]
set fabric_out [get_ports {fab*_gnt[*] fab*_ready}]
set_input_delay {*}$core -max 450 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 450 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# MAC egress
set mac_in [get_ports {mac*_ready mac*_pause[*]}]
set mac_out [get_ports {mac*_valid mac*_data[*] mac*_side[*]}]
set_input_delay {*}$core -max 400 $mac_in
set_input_delay {*}$core -min 0 $mac_in
set_output_delay {*}$core -max 400 $mac_out
set_output_delay {*}$core -min 0 $mac_out

# Telemetry
set telemetry [get_ports {tel_depth*[*]}]
set_output_delay {*}$core -max 500 $telemetry
set_output_delay {*}$core -min 0 $telemetry

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2500 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan pins, idle in this mode
# The tester uses them only in shift, so they get no outside budget here. Chain 4 holds the reg_clk
# registers alone, so its pins are timed against reg_clk.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core 0 $scan_core_in
set_output_delay {*}$core 0 $scan_core_out
set_input_delay {*}$register 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register 0 [get_ports {scan_out[4]}]
# A scan input reaches only the SI pins of its chain's first flops, which scan_en held low deselects
# in this mode, so no functional path starts at scan_in. The shift constraints time it.
set_false_path -from [get_ports {scan_in[*]}]
# Only the tester reads scan_out, and only in shift, where the scan_shift constraints time it at
# 100 MHz. Nothing samples it in this mode. The chains reach these ports only once the layout has
# swapped in the scan flops and stitched them, and before that the ports are constant and need no
# exception.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Each reset pin enters a two-flop synchronizer, so only the first stage is timed, bounded by one period of
# its own clock, and hold is not checked at an asynchronous pin. The input delay has no reference pin,
# because a mean clock arrival there would take up most of the bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# The four-phase handshake passes through synchronizers and the address and data it qualifies are held
# until the acknowledge returns, so each crossing is bounded by one core_clk period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
