# Clock tree stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage place

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Port budgets now follow the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage cts
save_stage cts
