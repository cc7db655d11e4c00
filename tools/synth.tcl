# Synthesis of one level at the slow corner (gatesyn)

set build $::env(BUILD)
set reports $::env(REPORTS)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Libraries and wires
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Registers
# Registers keep their names and values so that the sign-off check against the RTL can pair them,
# and none holds its complement, since the scan swap keeps the D to QN sense of each flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Sources
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Port budgets count from the mean clock arrival at the registers, as after the tree, so the estimate
# takes no tree depth at the ports. The SLVT share is held by the price of leakage, which the level's
# config raises if the share goes over a quarter of the cells.
set figures [list latency 0 aim $::env(SYNTH_AIM)]
if {$::env(LEAK_PRICE) ne ""} {
  lappend figures leak_price $::env(LEAK_PRICE)
}
set_layout_estimate -figures $figures

file delete -force $build/synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $build/synth_stages

# Results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

set cells [get_cells *]
set slvt [llength [lsearch -all -glob [lmap cell $cells {get_property $cell ref_name}] *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
set summary [open $reports/synth_vt.txt w]
puts $summary [format "cells %d slvt %d share %.1f%%" [llength $cells] $slvt $share]
close $summary

write_netlist $build/synth.v
