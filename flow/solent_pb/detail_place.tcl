# Top repair and detailed placement

source $::env(FLOW_COMMON)/read_design.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Release the placement regions
# They have guided the global placement. Repair puts its buffers along the wires, some of them in
# the groups of their drivers, and legalizing would pull those back into the regions from far away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports
# Every port gets a buffer of its own, so that no pin of the die meets logic or a partition pin directly.
estimate_parasitics -placement
buffer_ports

# Repair slew, load and the long broadcast nets
repair_design

# Repair setup on the placement
# The crossbar's stages span up to 600 um each, and the slew repair alone leaves them on chains of
# small buffers, so the top repairs setup here already, on ideal clocks.
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
