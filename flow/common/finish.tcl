# Final database and its timing on extracted wires

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage eco
source flow/common/corners.tcl
read_built_constraints

global_connect
check_placement -verbose
save_stage final

# Extraction drops the router's patches, so it runs after the database is written.
# It refuses a layout with shorts. The database and GDS are still written, so that sign-off can
# judge them, and the refusal goes to a report of its own in place of the parasitics.
file delete -force $build/final.spef $reports/final.extraction.txt
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  set report [open $reports/final.extraction.txt w]
  puts $report "no parasitics: $message"
  close $report
  puts "no parasitics: $message"
  exit 0
}
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_corners final
