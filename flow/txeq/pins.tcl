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
# The symbols stand in bit order, evenly spread over the M5 tracks that the core grid's straps
# leave free, so that each F1 register can stand in a column under its own pin. Tracks within
# 0.06 um of a strap pair (offset 3.48, pitch 4.608, 0.312 wide, as in the grid) are skipped.
set symbol_east [expr {$band_east - 14.0}]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_offset 3.48
set strap_pitch 4.608
set strap_span 0.312
set strap_clearance 0.06
set tracks {}
for {set x [expr {0.012 + 0.048 * ceil(($core_west + 0.1) / 0.048)}]} {$x < $symbol_east} {set x [expr {$x + 0.048}]} {
  set phase [expr {fmod($x - $core_west - $strap_offset + $strap_clearance, $strap_pitch)}]
  if {$phase > $strap_span + 2 * $strap_clearance} {
    lappend tracks $x
  }
}
set symbols [list sym_valid]
for {set bit 0} {$bit < 1280} {incr bit} {
  lappend symbols "sym_data\[$bit\]"
}
set step [expr {([llength $tracks] - 1.0) / ([llength $symbols] - 1)}]
if {$step < 1.0} {
  error "pins: [llength $symbols] symbols on [llength $tracks] free tracks"
}
set die_top [ord::dbu_to_microns [$die yMax]]
for {set index 0} {$index < [llength $symbols]} {incr index} {
  set x [lindex $tracks [expr {round($index * $step)}]]
  place_pin -pin_name [lindex $symbols $index] -layer M5 -location [list $x $die_top] \
    -pin_size {0.024 0.2} -force_to_die_boundary
}
puts [format "symbol pins: %d on %d free M5 tracks, every %.2f track" [llength $symbols] [llength $tracks] $step]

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

# No other pin goes among the symbols, to the notch or the east edge, and the south edge holds
# only the codes.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude top:[format %.3f-%.3f 0 $symbol_east] \
  -exclude top:[format %.3f-%.3f $band_east [ord::dbu_to_microns [$die xMax]]] \
  -exclude right:* \
  -exclude bottom:*

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}

# A speed grade keeps the pins of the base grade's released abstract, shape for shape. The shapes
# are drawn directly, since place_pin centres a pin and would move one of odd size by 1 nm.
if {$::env(PINS_LEF) ne ""} {
  set tech [ord::get_db_tech]
  set dbu_per_um [$block getDbUnitsPerMicron]
  set lef [open $::env(PINS_LEF)]
  set pin ""
  set layer ""
  set placed 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      continue
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$pin ni {"" VDD VSS} && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      set bterm [$block findBTerm $pin]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu_per_um)}}]
      $bpin setPlacementStatus PLACED
      incr placed
      set pin ""
    }
  }
  close $lef
  set signals [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signals} {
    error "pins: $placed of $signals pins placed from $::env(PINS_LEF)"
  }
  puts "pins: $placed pins placed as in $::env(PINS_LEF)"
}
