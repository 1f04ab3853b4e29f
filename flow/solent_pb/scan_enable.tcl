# Scan enable in the layout

# Leave the enable's own paths untimed
# scan_en is static in each mode, and both sign-off modes hold it by case analysis. The layout leaves
# it free only so that the shift paths through SI get hold repair. Timed from an ideal edge against
# registers clocked 900 ps later, it would take a hold buffer chain into every SE pin.
set_false_path -from [get_ports scan_en]

# Time hold at the reset and scan inputs
# The functional constraints time the reset inputs from an ideal edge and leave the hold of the reset
# and scan inputs untimed, while the shift constraints time it from a minimum delay of 0 after the
# mean clock arrival. The layout repairs it that way for both modes.
unset_input_delay -clock core_clk [get_ports core_rst_n]
unset_input_delay -clock reg_clk [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n scan_in[*]}]
