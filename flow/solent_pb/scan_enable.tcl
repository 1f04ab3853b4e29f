# Scan enable in the layout

# Leave the enable's own paths untimed
# scan_en is static in each mode, and both sign-off modes hold it by case analysis. The layout leaves
# it free only so that the shift paths through SI get hold repair. Timed from an ideal edge against
# registers clocked 900 ps later, it would take a hold buffer chain into every SE pin.
set_false_path -from [get_ports scan_en]
