# Tile outline
# The lane columns take 80 x 0.648 um = 51.84 um. The core adds 0.54 um (10 sites) on each side,
# because a scan flop centred in lane 0 or 79 overhangs its column by 0.35 um and the end cap takes
# 0.108 um. The height follows the cell area after the scan swap at the starting utilization,
# rounded up to whole rows. One row of margin above and below keeps the rails inside the die.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set column_width 0.648
set columns 80
set inset 0.54
set row_height 0.27
set margin 0.27

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core_width [expr {$columns * $column_width + 2 * $inset}]
set rows [expr {int(ceil($cell_area / ($::env(UTILIZATION) / 100.0) / $core_width / $row_height))}]
# A speed grade keeps the outline of the base grade: its rows are given.
if {$::env(FLOORPLAN_ROWS) ne ""} {
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "tile floorplan: cells %.1f um2, core %.2f x %.2f um (%d rows), utilization %.2f%%" \
  $cell_area $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $margin $core_width [expr {$margin + $core_height}]]
