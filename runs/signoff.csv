name,figure,value
pb_port,bench_alloc_max_pass_count,141
pb_port,bench_alloc_reservations,0
pb_port,bench_egress_cells_per_kcycle,1000
pb_port,bench_egress_cells_per_kcycle_mixed,976
pb_port,bench_idle_end_ns,2829
pb_port,bench_idle_start_ns,2029
pb_port,bench_voq_longest_wait_cycles,2901
pb_port,bench_voq_starve_reservations,1
pb_port,bench_voq_starve_target_packets,489
pb_port,bench_voq_starve_target_reservations,1
pb_port,cell_area_um2,5620.21
pb_port,core_area_um2,35472.3
pb_port,die_area_um2,37118.3
pb_port,excepted_endpoints,0
pb_port,exceptions,2
pb_port,hold_slack_ns,0.009511
pb_port,period_ns,1
pb_port,power_mw,64.1812
pb_port,setup_slack_ns,0.031558
pb_port,synth_cells,31969
pb_port,timed_endpoints,31640
pb_port,wire_length_um,364191
pb_port_eco,bench_alloc_max_pass_count,141
pb_port_eco,bench_alloc_reservations,0
pb_port_eco,bench_egress_cells_per_kcycle,1000
pb_port_eco,bench_egress_cells_per_kcycle_mixed,976
pb_port_eco,bench_idle_end_ns,2829
pb_port_eco,bench_idle_start_ns,2029
pb_port_eco,bench_voq_longest_wait_cycles,2901
pb_port_eco,bench_voq_starve_reservations,1
pb_port_eco,bench_voq_starve_target_packets,489
pb_port_eco,bench_voq_starve_target_reservations,1
pb_port_eco,cell_area_um2,5649.11
pb_port_eco,core_area_um2,35472.3
pb_port_eco,die_area_um2,37118.3
pb_port_eco,excepted_endpoints,0
pb_port_eco,exceptions,2
pb_port_eco,hold_slack_ns,0.010502
pb_port_eco,period_ns,1
pb_port_eco,power_mw,64.2863
pb_port_eco,setup_slack_ns,0.007484
pb_port_eco,synth_cells,31969
pb_port_eco,timed_endpoints,31640
pb_port_eco,wire_length_um,364733
solent_pb,bench_alloc_max_pass_count,141
solent_pb,bench_alloc_reservations,0
solent_pb,bench_egress_cells_per_kcycle,1000
solent_pb,bench_egress_cells_per_kcycle_mixed,976
solent_pb,bench_idle_end_ns,2829
solent_pb,bench_idle_start_ns,2029
solent_pb,bench_voq_longest_wait_cycles,2901
solent_pb,bench_voq_starve_reservations,1
solent_pb,bench_voq_starve_target_packets,489
solent_pb,bench_voq_starve_target_reservations,1
solent_pb,cell_area_um2,9767.87
solent_pb,core_area_um2,432261
solent_pb,die_area_um2,435706
solent_pb,excepted_endpoints,342
solent_pb,exceptions,16
solent_pb,hold_slack_ns,0.009719
solent_pb,max_delays_ns,6
solent_pb,period_ns,1
solent_pb,power_mw,431.171
solent_pb,setup_slack_ns,0.037341
solent_pb,synth_cells,30622
solent_pb,timed_endpoints,48634
solent_pb,wire_length_um,2.91387e+06
solent_pb_alloc,bench_alloc_max_pass_count,141
solent_pb_alloc,bench_alloc_reservations,0
solent_pb_alloc,bench_egress_cells_per_kcycle,1000
solent_pb_alloc,bench_egress_cells_per_kcycle_mixed,976
solent_pb_alloc,bench_idle_end_ns,2988
solent_pb_alloc,bench_idle_start_ns,2188
solent_pb_alloc,bench_voq_longest_wait_cycles,2901
solent_pb_alloc,bench_voq_starve_reservations,1
solent_pb_alloc,bench_voq_starve_target_packets,489
solent_pb_alloc,bench_voq_starve_target_reservations,1
solent_pb_alloc,cell_area_um2,9683.53
solent_pb_alloc,core_area_um2,432261
solent_pb_alloc,die_area_um2,435706
solent_pb_alloc,excepted_endpoints,342
solent_pb_alloc,exceptions,16
solent_pb_alloc,hold_slack_ns,0.009508
solent_pb_alloc,max_delays_ns,6
solent_pb_alloc,period_ns,1
solent_pb_alloc,power_mw,418.938
solent_pb_alloc,setup_slack_ns,0.010407
solent_pb_alloc,synth_cells,30784
solent_pb_alloc,timed_endpoints,48634
solent_pb_alloc,wire_length_um,2.99604e+06
solent_pb_eco,bench_alloc_max_pass_count,141
solent_pb_eco,bench_alloc_reservations,0
solent_pb_eco,bench_egress_cells_per_kcycle,1000
solent_pb_eco,bench_egress_cells_per_kcycle_mixed,976
solent_pb_eco,bench_idle_end_ns,2829
solent_pb_eco,bench_idle_start_ns,2029
solent_pb_eco,bench_voq_longest_wait_cycles,2901
solent_pb_eco,bench_voq_starve_reservations,1
solent_pb_eco,bench_voq_starve_target_packets,489
solent_pb_eco,bench_voq_starve_target_reservations,1
solent_pb_eco,cell_area_um2,9783.68
solent_pb_eco,core_area_um2,432261
solent_pb_eco,die_area_um2,435706
solent_pb_eco,excepted_endpoints,342
solent_pb_eco,exceptions,16
solent_pb_eco,hold_slack_ns,0.008664
solent_pb_eco,max_delays_ns,6
solent_pb_eco,period_ns,1
solent_pb_eco,power_mw,433.094
solent_pb_eco,setup_slack_ns,0.022249
solent_pb_eco,synth_cells,30622
solent_pb_eco,timed_endpoints,48634
solent_pb_eco,wire_length_um,2.91432e+06
