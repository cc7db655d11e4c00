# Timing of a saved stage as it stands, with no repair

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage $::env(TIMING_STAGE)
estimate_parasitics -placement
report_stage $::env(TIMING_STAGE)
