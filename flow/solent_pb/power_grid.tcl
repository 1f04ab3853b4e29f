# Top power grid

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid
# Rails on M1 and M2 and straps on M5 feed the strip's cells. M6 gets only the vias from M5 up to M8,
# because the crossbar's broadcast needs its tracks. M8 and M9 cover the die, and the M9 straps are
# the block's supply pins, through which the chip's grid feeds it from above.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $::env(STRAP_PITCH_M5) \
  -offset [expr {$::env(STRAP_PITCH_M5) / 2}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $::env(STRAP_PITCH_M8) \
  -offset [expr {$::env(STRAP_PITCH_M8) / 2}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $::env(STRAP_PITCH_M9) \
  -offset [expr {$::env(STRAP_PITCH_M9) / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Space the M5 to M8 cuts to 78 nm, and keep each stack to four rows under the 1.6 um M8 strap.
# The default array put V6 cuts 34 nm apart against the kit's 45 nm, and its M6 landing pads
# stood 1.57 um tall against M6's largest vertical width of 640 nm.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
# Space the M8 to M9 cuts to 114 nm, since the default array breaks the kit's via rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid
# M7 straps over each partition cross its M6 supply pins below and the M8 straps above.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $masters] -name partition -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch $::env(STRAP_PITCH_M7) \
  -offset [expr {$::env(STRAP_PITCH_M7) / 2}]
# Space the M6 to M7 cuts to 78 nm, since the default array breaks the V6 spacing rule.
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
