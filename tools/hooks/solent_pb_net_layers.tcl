# Broadcast layers of the top

# Route the crossbar's long wires on the upper layers
# The centre registers' broadcast and the link wires to the centre take M4 to M7. Held to M6 and M7,
# the broadcast filled M6 in the strip, and detailed routing left 212,000 shorts there. The router
# and the repairs keep to these ranges, and nets behind new buffers inherit them.
set block [ord::get_db_block]
set broadcast {}
set links {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_link\[\d\]\.u_xbar_centre\.centre_} $name]} {
    set list broadcast
  } elseif {[regexp {^u_fab_in\d\.(cell_|req_)} $name]} {
    set list links
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend $list [[$term getNet] getName]
    }
  }
}
if {[llength $broadcast] == 0 || [llength $links] == 0} {
  error "net_layers: no broadcast or link nets found"
}
set_net_routing -layers M4-M7 [get_nets $broadcast]
set_net_routing -layers M4-M7 [get_nets $links]
puts "net_layers: [llength $broadcast] broadcast nets and [llength $links] link nets on M4-M7"

# Keep the clock spine on the upper layers, once the tree has built it
set spine {}
foreach net [$block getNets] {
  if {[string match clock_spine_* [$net getName]]} {
    lappend spine [$net getName]
  }
}
if {[llength $spine]} {
  set_net_routing -layers $::env(SPINE_LAYERS) [get_nets $spine]
  puts "net_layers: [llength $spine] clock spine nets on $::env(SPINE_LAYERS)"
}
