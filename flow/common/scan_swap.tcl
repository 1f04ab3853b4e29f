# Scan flop swap

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Swap every flop for the scan flop of the same drive
# The ASAP7 scan flop has QN alone, as the plain flop that synthesis maps to,
# so the functional connections carry over. The scan flop has more pins,
# which swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
            error "scan_swap: [$inst getName] is a $name, which has no scan form"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Clock gates take scan_en on their test enable
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable ne $scan_enable} {
        puts "scan_swap: clock gate [$inst getName] has its test enable on [expr {$test_enable eq "NULL" ? "nothing" : [$test_enable getName]}]"
    }
}

write_db $::env(STAGE_OUTPUT)
