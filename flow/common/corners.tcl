# Corners and modes for the stages from the clock tree on
# Repair and reports see the slow and the fast corner in both modes. The shift mode has port
# budgets of its own (functional inputs may change right at the edge), so its hold is repaired too.

# Macros with a typical view only serve both corners from the file read already.
set slow_libs [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)

set_mode func
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene SS -mode func -liberty $slow_libs
define_scene FF -mode func -liberty $fast_libs
define_scene SS_shift -mode shift -liberty $slow_libs
define_scene FF_shift -mode shift -liberty $fast_libs
set_mode func

# The port budgets follow the tree's mean arrival at each corner once the tree stands.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  foreach mode {shift func} sdc [list $::env(SDC_SHIFT) $::env(FLOW_SDC)] {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
}

proc report_corners {stage} {
  set summary [open $::env(REPORTS)/$stage.corners.txt w]
  foreach scene {SS FF SS_shift FF_shift} {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1
      }
      set worst [lindex [split [string trim $text] \n] end]
      puts $summary "$scene $side [lrange $worst 0 0] [lrange $worst end-1 end-1]"
    }
  }
  foreach scene {SS FF} {
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
    puts $summary "$scene $text"
    with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
    puts $summary $text
  }
  close $summary
  puts [exec cat $::env(REPORTS)/$stage.corners.txt]
}
