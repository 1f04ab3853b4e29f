# Repair commands of the ECO

# Size the cells of setup paths under the margin, keeping every cell in its place
# A move list keeps the router's repair from moving cells, and the clock tree
# is left alone without the last gasp. By default the repair stops where a
# step costs more area than its slack is worth, which left a few picoseconds
# unrepaired on the partition, so area is priced low here.
proc size_for_setup {margin} {
    set_opt_config -area_per_period 30
    repair_timing -setup -setup_margin $margin -sequence {size swap vt_swap} -skip_last_gasp
}

# Allow buffers as well, and the finish that closes near misses
# The finish may also move a register's clock a little through the tree.
proc buffer_for_setup {margin} {
    repair_timing -setup -setup_margin $margin -sequence {size swap vt_swap buffer}
}

# Keep nets on the upper routing layers
proc route_higher {names} {
    set_net_routing -layers $::env(ECO_RAISE_LAYERS) [get_nets $names]
}

# Pad hold only where it misses
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
