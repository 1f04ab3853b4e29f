# Flat design across the hierarchy

foreach name {LIB_FILES NETLISTS TOP SPEF_TOP SPEF_PARTITION PARTITION_INSTANCES SDC_FILE REPORT_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "$check: FAIL, $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF_TOP) $::env(SPEF_PARTITION) $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "$check: FAIL, missing $file"
        exit 1
    }
}

# Read the libraries and link the levels
puts "$check: reading [llength $::env(LIB_FILES)] libraries"
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
puts "$check: linking $::env(TOP) from [join $::env(NETLISTS) {, }]"
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
foreach instance $::env(PARTITION_INSTANCES) {
    if {[llength [get_cells -quiet $instance]] != 1} {
        puts "$check: FAIL, no instance $instance in $::env(TOP)"
        exit 1
    }
}

# Read the parasitics, each partition's under its instance
puts "$check: reading parasitics"
read_spef $::env(SPEF_TOP)
foreach instance $::env(PARTITION_INSTANCES) {
    read_spef -path $instance $::env(SPEF_PARTITION)
}
set annotation [file join $::env(REPORT_DIR) annotation.rpt]
report_parasitic_annotation > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "$check: FAIL, no count of unannotated drivers in $annotation"
    exit 1
}
# Unloaded outputs (unused SRAM read bits, spare carry outputs) carry no
# parasitics and are counted too. A SPEF read under the wrong path leaves
# most drivers bare, so more than 1% of the nets fails.
set nets [llength [get_nets -hierarchical *]]
puts "$check: $unannotated drivers without parasitics among $nets nets"
if {$unannotated > 0.01 * $nets} {
    puts "$check: FAIL, $unannotated drivers without parasitics"
    exit 1
}

# Read the mode's constraints with the clock trees built
puts "$check: reading $::env(SDC_FILE)"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Check that a clock reaches every register
set registers [llength [all_registers -edge_triggered -clock_pins]]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
        dict set clocked_pins [get_full_name $pin] 1
    }
}
set clocked [expr {[info exists clocked_pins] ? [dict size $clocked_pins] : 0}]
puts "$check: $clocked of $registers register clock pins reached by a clock"
if {$registers == 0 || $clocked < $registers} {
    puts "$check: FAIL, [expr {$registers - $clocked}] registers without a clock"
    exit 1
}
