# F1 and F2 registers in columns under the symbol pins
# Every F1 register stands in the column under its own pin, and the F2 register that it feeds in
# the same column at the band's south edge, so that the symbol nets drop straight into F1 and the
# F1 outputs run straight south over the SRAMs without crossing. A column is 27 sites wide, just
# over a scan flop, and holds about 15 registers. F1 fills its column from its south row up, F2
# from the north row of its fence down, and the other rows stay free for the port buffers, the
# hold cells and the feed drivers. The registers are fixed before global placement.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_sites 27

proc region_box {name} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq $name} {
      return [lindex [$region getBoundaries] 0]
    }
  }
  error "feeder columns: no region $name"
}

# Rows between two heights, south first
proc rows_between {bottom top} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $bottom && $y + [[$row getSite] getHeight] <= $top} {
      lappend found [list $y $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spans already taken in each row, by row origin
array set feeder_taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend feeder_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc fits {row left width} {
  set y [lindex [$row getOrigin] 1]
  set box [$row getBBox]
  if {$left < [$box xMin] || $left + $width > [$box xMax]} {
    return 0
  }
  if {[info exists ::feeder_taken($y)]} {
    foreach span $::feeder_taken($y) {
      if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# Puts a register in the first row that has room for it with its centre inside the column
proc place_in_column {inst column rows} {
  set width [[$inst getMaster] getWidth]
  set column_left [expr {[[$::block getCoreArea] xMin] + $column * $::column_sites * $::site_width}]
  set column_width [expr {$::column_sites * $::site_width}]
  set origins {}
  for {set left [expr {$column_left - $width / 2}]} {$left + $width / 2 < $column_left + $column_width} \
    {incr left $::site_width} {
    set left [expr {$left - ($left - [[$::block getCoreArea] xMin]) % $::site_width}]
    set middle [expr {$column_left + ($column_width - $width) / 2}]
    lappend origins [list $left [expr {abs($left - $middle)}]]
  }
  set origins [lsort -unique -integer -index 0 $origins]
  set origins [lmap entry [lsort -integer -index 1 $origins] {lindex $entry 0}]
  foreach row $rows {
    foreach left $origins {
      if {[fits $row $left $width]} {
        set y [lindex [$row getOrigin] 1]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        lappend ::feeder_taken($y) [list $left [expr {$left + $width}]]
        return
      }
    }
  }
  error "feeder columns: no room for [$inst getName] in column $column"
}

# Column of each symbol bit, from its pin
set columns {}
for {set bit 0} {$bit < 1280} {incr bit} {
  set pin [lindex [[$block findBTerm "sym_data\[$bit\]"] getBPins] 0]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  lappend columns [expr {($x - [$core xMin]) / ($column_sites * $site_width)}]
}

# F1 takes the rows above the SRAMs and the gap over them, F2 its fence
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set f1_rows [rows_between [expr {$sram_top + round(1.08 * [$block getDbUnitsPerMicron])}] [$core yMax]]
set f2_box [region_box f2]
set f2_rows [lreverse [rows_between [$f2_box yMin] [$f2_box yMax]]]
set tile_bits 160
for {set bit 0} {$bit < 1280} {incr bit} {
  set column [lindex $columns $bit]
  set f1 [$block findInst "u_feeder.f1_q\\\[$bit\\\]\$_DFF_P_"]
  set tile [expr {$bit / $tile_bits}]
  set f2 [$block findInst "u_feeder.g_tile\\\[$tile\\\].f2_q\\\[[expr {$bit % $tile_bits}]\\\]\$_SDFF_PP0_"]
  if {$f1 eq "NULL" || $f2 eq "NULL"} {
    error "feeder columns: no F1 or F2 register for bit $bit"
  }
  place_in_column $f1 $column $f1_rows
  place_in_column $f2 $column $f2_rows
}
puts "feeder columns: 1280 F1 and 1280 F2 registers in [expr {[lindex $columns end] + 1}] columns"
