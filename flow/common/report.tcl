# Stage reports

proc report_stage {stage} {
  set file $::env(REPORTS)/$stage
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $file.hold.txt
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -fields {fanout} -digits 1 > $file.internal.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.txt
  set summary [open $file.summary.txt w]
  puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $summary "hold [sta::format_time [sta::worst_slack_cmd min] 1]"
  close $summary
  report_design_area
  puts "$stage: [exec cat $file.summary.txt]"
}

# A stage stops on endpoints that nothing constrains, since the sign-off timing would miss them.
# The scan enable port and pins are left out: the case analysis on scan_en holds them in the
# functional mode, and the shift mode times them.
proc require_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
  set faults {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "scan_en" || [string match "*/SE" $line] || [string match "Warning: There * missing *" $line] || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    lappend faults $line
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "constraints leave endpoints untimed"
  }
}
