# Routing stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt

global_connect
report_stage route
save_stage route
