# Synthesis for both levels

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting DESIGN_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting THREADS]

# Libraries
foreach lib [setting LIB_FILES] {
    puts "synth: reading $lib"
    read_liberty $lib
}
set_dont_use [setting DONT_USE]

# Registers
# Keep every register of the source, so that the RTL check pairs each one by
# name; this costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(RESET_INPUTS)] && $::env(RESET_INPUTS) ne ""} {
    set_reset_inputs $::env(RESET_INPUTS)
}

# Sources
set sources {}
set list_file [open [setting RTL_FILE_LIST]]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
# Modules kept as instances of hardened blocks
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes $sources
link_design $top

# Constraints
read_sdc -read_dir [setting SIGNOFF_DIR] [setting SYNTH_SDC]

# Build
puts "synth: building $top"
synthesize -stages [setting SYNTH_STAGES]

# Reports
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -format end > $reports/endpoints.rpt
report_checks -path_count 5 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt

write_netlist -flat [setting SYNTH_NETLIST]
puts "synth: wrote [setting SYNTH_NETLIST]"
