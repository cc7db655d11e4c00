# Placement stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage floorplan
set density $::env(PLACE_DENSITY)

# Cells fixed before any other
foreach script $::env(PRE_PLACE_TCL) {
  source $script
}

global_placement -timing_driven -density $density

# The starting utilization is measured here, after global placement and before any repair.
write_db $::env(BUILD)/global_place.odb

# Chains by the first placement, then the placement again with them
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair at the placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

if {$::env(POST_PLACE_TCL) ne ""} {
  source $::env(POST_PLACE_TCL)
}

global_connect
estimate_parasitics -placement
require_constrained
report_stage place
save_stage place
