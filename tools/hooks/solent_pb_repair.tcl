# Repair settings of the top

# Leave out the crosstalk cures
# By default the router's repairs buffer every net into or over a partition to sharpen its edges,
# which no limit of the specification asks for. At the global route of run r011 that took 12,000
# buffers. The setting is kept in the database.
set_signoff_parts -noise_cures 0
puts "repair_settings: crosstalk cures off"

# Repair hold only where it misses
# Without -hold_missed_only the router also pads every end that meets the margin narrowly. In run
# r011 that put 2,830 buffers on the routed top for 2 ends that missed, and the fabric inputs kept
# 87 ps more hold than they needed at FF.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
