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
