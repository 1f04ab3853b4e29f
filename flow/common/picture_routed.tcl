# Routed layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Show the signal routing over the cells, without the supply grid, which would cover it
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(STAGE_OUTPUT)
