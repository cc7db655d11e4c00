# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Rows under the tiles for the code ports' buffers
# tapcell cuts the rows within its margin of a macro, and these lie right under the tiles. All but
# the one next to the tiles are made again across the core, with an end cap at each end and a tap
# every 25 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile_bottom [[[$block findInst u_tile_0] getBBox] yMin]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
set tap_step [expr {int(25.0 * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
for {set y [$core yMin]; set index 0} {$y + $row_height < $tile_bottom} {incr y $row_height; incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block PORT_ROW_$index $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
  set cells [list [list PORT_ROW_${index}_WEST [$core xMin]] \
    [list PORT_ROW_${index}_EAST [expr {[$core xMax] - [$tap getWidth]}]]]
  for {set x [expr {[$core xMin] + $tap_step / 2}]} {$x < [$core xMax] - $tap_step / 4} {incr x $tap_step} {
    lappend cells [list TAP_PORT_ROW_${index}_[llength $cells] $x]
  }
  foreach cell $cells {
    lassign $cell name x
    set inst [odb::dbInst_create $block $tap $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Rows in the channels between the tiles for the feed's repeaters
# tapcell cuts these too, since a channel is narrower than its margin. Each row stops two sites
# short of either tile, where its rails would otherwise touch the tile's obstructions, and gets a
# tap at both ends.
set tile_top [[[$block findInst u_tile_0] getBBox] yMax]
for {set k 0} {$k < 7} {incr k} {
  set left [expr {[[[$block findInst u_tile_$k] getBBox] xMax] + 2 * $site_width}]
  set right [expr {[[[$block findInst u_tile_[expr {$k + 1}]] getBBox] xMin] - 2 * $site_width}]
  set sites [expr {($right - $left) / $site_width}]
  for {set y $tile_bottom} {$y + $row_height <= $tile_top} {incr y $row_height} {
    set index [expr {($y - [$core yMin]) / $row_height}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    set name CHANNEL_ROW_${k}_$index
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $site_width
    foreach cell [list [list ${name}_WEST $left] [list ${name}_EAST [expr {$right - [$tap getWidth]}]]] {
      lassign $cell name x
      set inst [odb::dbInst_create $block $tap $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
}
