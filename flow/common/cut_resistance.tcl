# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. Sign-off's extraction sets the kit's via values
# on the technology first, and so does the flow, so that both read the same
# parasitics. The kit's file gives them in kilohms.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_count 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
            error "cut_resistance: no layer $cut in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cut_count
    }
}
close $handle
if {$cut_count == 0} {
    error "cut_resistance: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "cut_resistance: $cut_count cut layers set"
