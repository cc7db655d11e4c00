# Routing stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage cts
source flow/common/corners.tcl
read_built_constraints

# Global route
# The vertical layers carry the load (M3 and M5 near 67% with no adjustment, M2 and M4 under a
# third). A third of M2 is kept for pin access and a tenth above, where the global route just fits.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.1
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
if {$::env(HOLD_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin 10
detailed_placement
global_route
estimate_parasitics -global_routing

# A second round of hold repair, where the level asks for it: the new global route can move the
# estimates of paths that the first round had just mended.
for {set round 1} {$round < $::env(HOLD_ROUNDS)} {incr round} {
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
report_stage groute
report_corners groute

# Fillers go in ahead of the router, which then keeps clear of the decaps' M1.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt

# ASAP7's LEF has no antenna rules and its library no diode, so the check stands for the repair.
check_antennas -report_file $::env(REPORTS)/antenna.rpt

global_connect
report_stage route
report_corners route
save_stage route
