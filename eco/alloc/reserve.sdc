# Reservation logic inserted into the allocator

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks core_clk]

# Allocator register outputs, the lock and lock_ok terms with their load
set registers [get_ports {reset_n grant_n* link_sop_n* port_sop_n* request_n* nonzero_n*}]
set_input_delay -clock core_clk 120 $registers
set_input_delay -clock core_clk 160 [get_ports {lock_n* lock_ok_n*}]

# Grants of this cycle come late out of the wavefront
set_input_delay -clock core_clk 860 [get_ports grant_next*]

# The masked lock_ok term enters the allocation loop, so it may take one gate
set_output_delay -clock core_clk 780 [get_ports eligible_lock_ok_n*]

set_load 2 [all_outputs]
