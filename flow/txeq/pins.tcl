# Top pins, each interface on the edge that faces its neighbour

set block [ord::get_db_block]
set die [$block getDieArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set band_east [ord::dbu_to_microns [$notch xMin]]
set band_top [ord::dbu_to_microns [$notch yMax]]
set foot_top [ord::dbu_to_microns [$notch yMin]]
set tile_top [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMax]]

# Codes leave straight under the tiles' code pins, on the same layer, in serializer order
set code_bits 480
for {set k 0} {$k < 8} {incr k} {
  set tile [$block findInst u_tile_$k]
  for {set bit 0} {$bit < $code_bits} {incr bit} {
    set iterm [$tile findITerm "code_data\[$bit\]"]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "code_data\[[expr {$k * $code_bits + $bit}]\]" \
      -layer [[$shape getTechLayer] getName] -location [list $x 0] -force_to_die_boundary
  }
}

# Clock and AXI clock phase on the band's east edge, facing the clock generation block
# The clock enters at the foot of that edge, next to the strip where its trunk to the tiles runs.
set clock_y [expr {0.012 + ceil(($foot_top + 2.0) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list [expr {$band_east - 0.1}] $clock_y] -pin_size {0.2 0.024}
place_pin -pin_name aclk_en -layer M4 -location [list [expr {$band_east - 0.1}] [expr {$clock_y - 1.536}]] \
  -pin_size {0.2 0.024}

# Symbols and AXI4-Lite on the band's north edge
# Each tile's symbols take an eighth of the edge in bit order from the west, so that they enter
# above the path to that tile's F3. The core reset goes with the AXI ports at the east end.
set symbol_east [expr {$band_east - 14.0}]
set span [expr {$symbol_east / 8}]
for {set k 0} {$k < 8} {incr k} {
  set ports [expr {$k == 0 ? "sym_valid" : ""}]
  for {set bit [expr {$k * 160}]} {$bit < ($k + 1) * 160} {incr bit} {
    lappend ports "sym_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $ports -group -order \
    -region top:[format %.3f-%.3f [expr {$k * $span}] [expr {($k + 1) * $span}]]
}

set axi_ports [list rst_n]
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axi_* $name]} {
    lappend axi_ports $name
  } elseif {[string match bc_* $name] || [string match scan_* $name]} {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $axi_ports -region top:[format %.3f-%.3f $symbol_east $band_east]

# Back-channel and scan on the west edge, above the tiles
set_io_pin_constraint -pin_names $west_ports -region left:[format %.3f-%.3f $tile_top $band_top]

# The symbols need 1,281 pins on about 123 um of edge, so pins may stand on neighbouring tracks.
# No pin goes to the notch or the east edge, and the south edge holds only the codes.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude top:[format %.3f-%.3f $band_east [ord::dbu_to_microns [$die xMax]]] \
  -exclude right:* \
  -exclude bottom:*

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
