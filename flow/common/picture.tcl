# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Show cells and macros, not the supply straps that cover them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(STAGE_OUTPUT)
