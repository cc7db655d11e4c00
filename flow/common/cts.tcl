# Clock tree stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage place
source flow/common/corners.tcl

# Tree of BUFx12-class buffers on M5 wires
# The skew bound keeps the registers on port paths near the mean arrival that the budgets count from.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 20

# Timing repair against the tree at both corners and in both modes
# The hold margin covers what flat timing at the top reads worse than the tile alone.
read_built_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage cts
report_corners cts
save_stage cts
