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
proc require_constrained {} {
  set text [with_output_to_variable unused { check_setup -verbose -unconstrained_endpoints -no_clock -loops }]
  if {[regexp -nocase {unconstrained|no clock|loop} $text]} {
    puts $text
    error "constraints leave endpoints untimed"
  }
}
