# Top repair and detailed placement

source $::env(FLOW_COMMON)/read_design.tcl
source flow/solent_pb/scan_enable.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Release the placement regions and the blockage below the strip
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
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Buffer the ports
# Every port gets a buffer of its own, so that no pin of the die meets logic or a partition pin directly.
estimate_parasitics -placement
buffer_ports

# Give the broadcast its layers
source $::env(NET_LAYERS_TCL)

# Repair slew, load and the long broadcast nets
# Only the larger buffers repeat the broadcast. A BUFx2 on M6 must be repeated every 100 um or so,
# a BUFx12 every 300 um, and the strip has 2.4 million um of broadcast wire.
set_dont_use {BUFx2_* BUFx3_* BUFx4_* BUFx4f_*}
estimate_parasitics -placement
repair_design
unset_dont_use {BUFx4_* BUFx4f_*}

# Repair setup on the placement
# The crossbar's stages span up to 600 um each, so the top repairs setup here already, on ideal clocks.
# BUFx2 and BUFx3 stay barred, or the repair sizes the repeaters down for area.
repair_timing -setup -skip_pin_swap
unset_dont_use {BUFx2_* BUFx3_*}
set_dont_use $::env(DONT_USE_CELLS)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
