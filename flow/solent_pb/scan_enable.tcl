# Scan enable in the layout

# Leave the enable's own paths untimed
# scan_en is static in each mode, and both sign-off modes hold it by case analysis. The layout leaves
# it free only so that the shift paths through SI get hold repair. Timed from an ideal edge against
# registers clocked 900 ps later, it would take a hold buffer chain into every SE pin.
set_false_path -from [get_ports scan_en]

# Time hold at the reset and scan inputs
# The functional constraints leave these inputs' hold untimed, while the shift constraints time it
# from a minimum delay of 0 after the mean clock arrival. The layout repairs it for both modes.
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n scan_in[*]}]
