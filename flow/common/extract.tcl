# Parasitics of a routed layout

# Sign-off extracts from the DEF in OpenROAD, so this step does the same: the
# router's own extraction read long clock stages up to 17 ps faster at FF than
# sign-off on the top of run r020, and all of the difference was in the SPEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
source $::env(FLOW_COMMON)/cut_resistance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_OUTPUT)
puts "extract: wrote $::env(STAGE_OUTPUT)"
