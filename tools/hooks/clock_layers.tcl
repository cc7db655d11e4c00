# Clock nets above the leaves held to the layers of CLOCK_LAYERS, by the layout tool's own command

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *leaf* [$net getName]]} {
    continue
  }
  lappend trunk_nets [get_nets [$net getName]]
}
set_net_routing -layers $::env(CLOCK_LAYERS) $trunk_nets
puts "clock nets on $::env(CLOCK_LAYERS): [llength $trunk_nets]"
