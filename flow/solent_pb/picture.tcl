# Placed top picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Show cell density in place of the layers, whose grid would cover the strip
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
lappend options -display_option {{Heat Maps/Placement Density} true}

save_image {*}$options -width 1600 $::env(STAGE_OUTPUT)
