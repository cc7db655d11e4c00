# Planted fault for the floorplan check: one feeder register moved into the notch

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]
set inst ""
foreach candidate [$block getInsts] {
  if {[string map {\\ {}} [$candidate getName]] eq {u_feeder.f1_q[0]$_DFF_P_}} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "register to move not found"
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {([$notch xMin] + [$notch xMax]) / 2}] [expr {([$notch yMin] + [$notch yMax]) / 2}]
write_db $::env(PLANT_DB)
