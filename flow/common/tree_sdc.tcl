# Constraints behind the clock tree

# Read the constraints again once the tree stands and parasitics are known,
# so that the port budgets count from the registers' mean clock arrival at
# each corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
