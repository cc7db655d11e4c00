# Probe of the timing-model writer: the setup figure of each input from the timing graph, and the
# model that the writer makes of the same netlist, in one session at the slow corner, no wires.

set out $::env(PROBE_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog flow/handoff/writer_probe/probe.v
link_design writer_probe

create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# With PROBE_HOOK=1, the settings of the views' writing session (tools/hooks)
if {$::env(PROBE_HOOK)} {
  source $::env(VIEW_HOOK)
}

set table [open $out/graph.txt w]
foreach leaf {r_early r_late} {
  with_output_to_variable text {report_arrival -digits 2 [get_pins $leaf/CLK]}
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text all early late
  puts $table "latency $leaf $early $late"
}
foreach port [all_inputs -no_clocks] {
  set path [lindex [find_timing_paths -from $port -path_delay max] 0]
  set figure [expr {[get_property [get_clocks clk] period] - [get_property $path slack]}]
  set through {}
  foreach point [get_property $path points] {
    lappend through [get_full_name [get_property $point pin]]
  }
  puts $table [format "setup %s %.2f %s %s" [get_full_name $port] $figure \
    [get_full_name [get_property $path endpoint]] [join $through ,]]
}
foreach port [all_inputs -no_clocks] {
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  set through {}
  foreach point [get_property $path points] {
    lappend through [get_full_name [get_property $point pin]]
  }
  puts $table [format "hold %s %.2f %s %s" [get_full_name $port] [expr {-[get_property $path slack]}] \
    [get_full_name [get_property $path endpoint]] [join $through ,]]
}
close $table
write_timing_model -library_name writer_probe -cell_name writer_probe $out/model.lib
