# Tile pins
# Every lane column holds exactly 18 M3 tracks (columns start 0.54 um inside the core). Symbols enter over their lane's column and codes
# leave under it, in serializer order (pin-major, lane 0 west). The neighbour windows face the
# opposite edge of the next tile at the same heights, so the channel between two tiles needs no jog.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu + 0.54}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set column_width 0.648
set lanes 20

proc m3_track {column track} {
  expr {$::core_left + 0.009 + $column * $::column_width + 0.036 * $track}
}

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Symbols, two bits over each lane column
foreach port [get_ports {sym_data[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> bit
  set column [expr {$bit / 2}]
  set track [expr {$bit % 2 ? 13 : 4}]
  pin_at $name M3 [m3_track $column $track] $die_top
}

# Codes, six bits under each lane column
foreach port [get_ports {code_data[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> bit
  set column [expr {$bit / 6}]
  set track [expr {1 + 3 * ($bit % 6)}]
  pin_at $name M3 [m3_track $column $track] 0
}

# Clock, reset and scan on the middle track of their columns
# Chain i is stitched in the vertical strip of lane columns 10i to 10i+9, and its ports sit at the
# strip's two ends.
pin_at clk M3 [m3_track 40 8] $die_top
pin_at rst_n M3 [m3_track 39 8] $die_top
pin_at scan_en M3 [m3_track 41 8] $die_top
foreach port [get_ports {scan_in[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> chain
  pin_at $name M3 [m3_track [expr {10 * $chain + 1}] 8] $die_top
}
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> chain
  pin_at $name M3 [m3_track [expr {10 * $chain + 8}] 8] $die_top
}

# Coefficient rows on the free middle tracks, from the west
set free_columns {}
for {set column 0} {$column < 80} {incr column} {
  if {$column % 10 in {1 8} || $column in {39 40 41}} {
    continue
  }
  lappend free_columns $column
}
set coefficient_ports [concat [get_ports coef_valid] [get_ports {coef_pin[*]}] [get_ports {coef_data[*]}]]
set start [expr {([llength $free_columns] - [llength $coefficient_ports]) / 2}]
foreach port $coefficient_ports column [lrange $free_columns $start end] {
  if {$port eq ""} {
    break
  }
  pin_at [get_full_name $port] M3 [m3_track $column 8] $die_top
}

# Neighbour windows on M4
# Slot 2b carries nbr_west_in[b] and nbr_east_out[b], slot 2b+1 nbr_west_out[b] and nbr_east_in[b],
# six tracks apart from 6 um below the top edge.
proc window_y {slot} {
  expr {$::die_top - 6.0 - 0.288 * $slot}
}
foreach port [get_ports {nbr_west_in[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> bit
  pin_at $name M4 0 [window_y [expr {2 * $bit}]]
  pin_at nbr_east_out\[$bit\] M4 $die_right [window_y [expr {2 * $bit}]]
  pin_at nbr_west_out\[$bit\] M4 0 [window_y [expr {2 * $bit + 1}]]
  pin_at nbr_east_in\[$bit\] M4 $die_right [window_y [expr {2 * $bit + 1}]]
}

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
