# Port timing of a level at one corner, from its netlists and parasitics or from its timing model

set side $::env(CHECK_SIDE)
set clock_name $::env(CHECK_CLOCK)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Constraints
# The model stands alone in its session, so commands on its inner pins (a generated clock, macro
# derates) find nothing and are skipped. The global derates stay, since the level above applies
# them to the model's delay arcs as well.
if {$side eq "flat"} {
  read_sdc $::env(CHECK_SDC)
} else {
  set skipped 0
  set command ""
  set sdc [open $::env(CHECK_SDC)]
  foreach line [split [read $sdc] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[string trim $command] ne "" && [catch {uplevel #0 $command} message]} {
      puts "skipped: [string trim $command] ($message)"
      incr skipped
    }
    set command ""
  }
  close $sdc
  puts "model session: $skipped constraint lines skipped"
}

# Parasitics, after set_load
if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF)
  if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
    foreach cell [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *] {
      read_spef -path [get_full_name $cell] $::env(CHECK_BLOCK_SPEF)
    }
  }
}

# Every port against the ideal clock edge, with no uncertainty, so that a port's slack is the
# period less its setup or clock to output (late), or its hold or clock to output (early)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clock [get_clocks $clock_name]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

proc slack_of {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return INF
  }
  return [format %.2f $slack]
}

# A port on no path reads as a slack of 0 in the netlist and as none in the model
proc on_no_path {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [expr {[llength [find_timing_paths $side $port -path_delay min_max]] == 0}]
}

set table [open $::env(CHECK_OUT) w]
puts $table "# side $side corner $::env(CHECK_CORNER) period [get_property $clock period]"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set late [slack_of $port max]
  set early [slack_of $port min]
  if {$late == 0 && $early == 0 && [on_no_path $port]} {
    set late INF
    set early INF
  }
  puts $table [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] $late $early]
}
close $table
puts "ports: [llength [concat [all_inputs -no_clocks] [all_outputs]]] written to $::env(CHECK_OUT)"
