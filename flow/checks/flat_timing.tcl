# Flat timing of the routed top with every tile's own netlist and parasitics, one corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tile_build $::env(FLAT_TILE_BUILD)
set plant [expr {[info exists ::env(FLAT_PLANT)] ? $::env(FLAT_PLANT) : ""}]
set report $::env(REPORTS)/flat_${corner}_$mode[expr {$plant eq "" ? "" : "_$plant"}]

foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
read_verilog $tile_build/final.v
link_design $::env(DESIGN_TOP)

# Parasitics
# The SDC takes its port budgets from the mean clock arrival, so the wires are read before it, and
# again after it, since its set_load calls leave the loaded nets timed wrongly until then.
# A folder of parasitics holds one file a corner, as sign-off writes them.
set top_spef $::env(FLAT_PARASITICS)
if {[file isdirectory $top_spef]} {
  set top_spef $top_spef/$corner.spef
}
proc read_parasitics {} {
  read_spef $::top_spef
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_tile_$k $::env(FLAT_TILE_BUILD)/final.spef
  }
}
read_parasitics
set ::clock_tree_built 1

# Port budgets
# Sign-off takes the mean arrival from the top's own registers, the tiles being macros there. The
# tiles' registers would move it later (about 50 ps at FF), so the clock is stopped at each tile's
# clock input while the constraints are read, and let through again once they are in.
set tile_clock_inputs [get_pins -of_objects [get_nets u_tile_*/clk] -filter "direction == input && is_hierarchical == 0"]
set_disable_timing $tile_clock_inputs
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
unset_disable_timing $tile_clock_inputs
set_propagated_clock [all_clocks]
read_parasitics

# Planted fault for the check of this script: tile 3 clocked 200 ps late
if {$plant eq "late_tile"} {
  set root [get_pins -of_objects [get_nets u_tile_3/clk] -filter "direction == input && is_hierarchical == 0"]
  set buffer [get_cells -of_objects [lindex $root 0]]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set_assigned_delay -cell -from [lindex $root 0] -to $output 200
  puts "planted: [get_full_name $buffer] delayed to 200 ps"
}

proc worst_slack {paths} {
  set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
  if {[llength $slacks] == 0} {
    return "none"
  }
  return [format %.1f [lindex $slacks 0]]
}

# Whole design
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
report_clock_latency -digits 1 > $report.latency.txt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# F3 into each tile's first symbol stage (T1)
set f3 [get_cells u_feeder.g_tile*.f3_q*]
set t1 [get_cells u_tile_*/u_input.t1_q*]
report_checks -path_delay min -from $f3 -to $t1 -group_path_count 8 -digits 1 \
  -format full_clock_expanded > $report.f3_t1.txt
set f3_t1_hold [worst_slack [find_timing_paths -path_delay min -from $f3 -to $t1]]

# Neighbour windows between tiles, both directions
set windows [get_pins {u_tile_*/nbr_east_out* u_tile_*/nbr_west_out*}]
report_checks -path_delay max -through $windows -group_path_count 4 -digits 1 > $report.neighbour.txt
report_checks -path_delay min -through $windows -group_path_count 4 -digits 1 >> $report.neighbour.txt
set neighbour_setup [worst_slack [find_timing_paths -path_delay max -through $windows]]
set neighbour_hold [worst_slack [find_timing_paths -path_delay min -through $windows]]

# Clock arrival at the top's registers, the tiles' clock pins and the tiles' T1 registers, midway
# between early and late
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 1 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  format "mean %.1f, %.1f to %.1f over %d pins" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times 0] [lindex $times end] [llength $times]
}

set clocks [open $report.clock.txt w]
set own {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_tile_* [get_full_name $pin]]} {
    lappend own $pin
  }
}
puts $clocks "top registers: [spread $own]"
for {set k 0} {$k < 8} {incr k} {
  puts $clocks [format "u_tile_%d: clk pin %.1f, T1 registers %s" $k [arrival [get_pins u_tile_$k/clk]] \
    [spread [get_pins -of_objects [get_cells u_tile_$k/u_input.t1_q*] -filter "direction == input && is_clock"]]]
}
close $clocks

set summary [open $report.summary.txt w]
puts $summary [format "%s %s setup %.1f hold %.1f f3_t1_hold %s neighbour_setup %s neighbour_hold %s" \
  $corner $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $f3_t1_hold $neighbour_setup $neighbour_hold]
puts $summary "parasitics $top_spef, tiles $::env(FLAT_TILE_BUILD)/final.spef"
close $summary
puts [exec cat $report.summary.txt]

if {$setup < 0 || $hold < 0} {
  puts "flat timing fails at $corner in mode $mode"
  exit 1
}
