# Taps between the lane registers
# signoff wants every cell within 30 um of a tap. Taps 25 um apart alternate between rows, and each
# is then moved to the gap that the three-row interleave leaves in its row, 23 sites east of a
# lane column's start, so that no lane register has to leave its column for a tap.

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set moved 0

foreach inst [$block getInsts] {
  if {![string match TAP_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row_index [expr {($y - [$core yMin]) / $row_height}]
  set site [expr {($x - [$core xMin]) / $site_width}]
  set best ""
  for {set lane [expr {$row_index % 3}]} {$lane < 80} {incr lane 3} {
    set gap [expr {10 + 12 * $lane + 23}]
    if {$best eq "" || abs($gap - $site) < abs($best - $site)} {
      set best $gap
    }
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$core xMin] + $best * $site_width}] $y
  $inst setPlacementStatus $status
  incr moved
}
puts "taps: $moved taps moved into register gaps"
