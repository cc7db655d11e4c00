# Final database and its timing on extracted wires

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage route
source flow/common/corners.tcl
read_built_constraints

global_connect
check_placement -verbose
save_stage final

# Extraction drops the router's patches, so it runs after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_corners final
