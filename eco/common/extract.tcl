# Parasitics of an ECO layout under the updated rules

# Extraction runs in OpenROAD from the DEF, as sign-off does, with the
# updated kit's rules and via resistances.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

# Set the kit's via resistance on each cut layer, given in kilohms
set handle [open $::env(LAYER_RC)]
set cut_count 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
            error "extract: no layer $cut in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cut_count
    }
}
close $handle
if {$cut_count == 0} {
    error "extract: no via resistance in $::env(LAYER_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_OUTPUT)
puts "extract: wrote $::env(STAGE_OUTPUT) with $cut_count via resistances from $::env(LAYER_RC)"
