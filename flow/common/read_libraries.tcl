# Libraries of one corner or several

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Several corners time setup and hold in one session, each from its own files
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach name $corners {
        foreach lib $::env(LIB_FILES_$name) {
            read_liberty -corner [string tolower $name] $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty $lib
    }
}
