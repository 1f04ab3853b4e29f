# Parasitics of a routed database

# Extraction can drop the router's patches from the database in memory, so
# this session writes the SPEF alone and never the database.
source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_OUTPUT)
puts "extract: wrote $::env(STAGE_OUTPUT)"
