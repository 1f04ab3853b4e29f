# Libraries of one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES_$corner) {
    read_liberty $lib
}
