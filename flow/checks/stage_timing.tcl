# Timing of a saved stage as it stands, at one corner, with no repair
# From the clock tree on, the clocks are propagated, and a routed stage is read with its extracted
# parasitics. TIMING_FROM and TIMING_TO, if given, name cell patterns whose paths are reported on
# their own (for instance the feed from F2 to F3).

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage $::env(TIMING_STAGE)
if {$::env(TIMING_STAGE) ni {floorplan global_place place}} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
set spef $::env(BUILD)/$::env(TIMING_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set name $::env(TIMING_STAGE)_$::env(TIMING_CORNER)
report_stage $name

if {[info exists ::env(TIMING_FROM)] && $::env(TIMING_FROM) ne ""} {
  set from [get_cells $::env(TIMING_FROM)]
  set to [get_cells $::env(TIMING_TO)]
  puts "paths from [llength $from] to [llength $to] cells"
  report_checks -path_delay max -from $from -to $to -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $::env(REPORTS)/$name.from_to.setup.txt
  report_checks -path_delay min -from $from -to $to -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $::env(REPORTS)/$name.from_to.hold.txt
}
