# Planted fault for the floorplan check: one output register moved out of its column

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst {g_lane[10].u_lane.code_q[3]$_SDFF_PP0_}]
if {$inst eq "NULL"} {
  error "register to move not found"
}
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + 4 * 648 * $dbu / 1000}] [expr {[lindex $location 1] + 10 * 270 * $dbu / 1000}]
$inst setPlacementStatus FIRM
write_db $::env(PLANT_DB)
