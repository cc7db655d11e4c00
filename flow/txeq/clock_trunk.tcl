# Clock trunk to the tiles
# Left to the tree builder, the tiles' clock pins came out 288 ps deep at SS, and with the tiles'
# own 245 ps the registers of the top had to wait until 560 ps. A trunk of low-Vt buffers from the
# clock port along the strip, to its middle and then to the middle of each half of the row, brings
# the pins in earlier. The tree builder then balances the top's registers against the trunk and
# the tiles' insertion delay, as it does with any branch of the design's own.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set strip_y [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMax]]
set row_height 0.27
set site_width 0.054

proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [ord::microns_to_dbu [expr {$::strip_y + round(($y - $::strip_y) / $::row_height) * $::row_height}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# Buffers: beside the port, in the strip's upper rows above the middle of the row, and above the
# middle of each half
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set pin_x {}
for {set k 0} {$k < 8} {incr k} {
  set box [[[$block findInst u_tile_$k] findITerm clk] getBBox]
  lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x 7]) / 2}]
set west [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set east [expr {([lindex $pin_x 4] + [lindex $pin_x 7]) / 2}]
set upper_y [expr {$strip_y + 6.48}]
set port_y [expr {min($port_y, $upper_y)}]

set root [trunk_buffer tile_clock_root BUFx16f_ASAP7_75t_L [expr {$port_x - 4.0}] $port_y]
set centre [trunk_buffer tile_clock_centre BUFx16f_ASAP7_75t_L $middle $upper_y]
set west_driver [trunk_buffer tile_clock_west BUFx12f_ASAP7_75t_L $west $upper_y]
set east_driver [trunk_buffer tile_clock_east BUFx12f_ASAP7_75t_L $east $upper_y]

# Wiring: the tiles' pins leave the clock net, and the root joins it
set tile_pins {}
for {set k 0} {$k < 8} {incr k} {
  set iterm [[$block findInst u_tile_$k] findITerm clk]
  $iterm disconnect
  lappend tile_pins $iterm
}
[$root findITerm A] connect $clock_net
set trunk_nets [list \
  [trunk_net tile_clk_trunk $root [list [$centre findITerm A]]] \
  [trunk_net tile_clk_halves $centre [list [$west_driver findITerm A] [$east_driver findITerm A]]] \
  [trunk_net tile_clk_west $west_driver [lrange $tile_pins 0 3]] \
  [trunk_net tile_clk_east $east_driver [lrange $tile_pins 4 7]]]

detailed_placement
foreach inst [list $root $centre $west_driver $east_driver] {
  $inst setPlacementStatus FIRM
  puts [format "%s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}
set_dont_touch [concat [list tile_clock_root tile_clock_centre tile_clock_west tile_clock_east] \
  [lmap net $trunk_nets {$net getName}]]
