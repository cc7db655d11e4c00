# ECO stage: timing repair on the routed database

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage route
source flow/common/corners.tcl
read_built_constraints

set block [ord::get_db_block]
set summary [dict create]

# Parasitics
# The flow's own extraction refuses a layout with shorts. The repair then works on the global
# routes' estimates, which on the top's long port paths read up to 70 ps worse than extracted wires.
proc read_parasitics {name} {
  set spef $::env(BUILD)/$name.spef
  file delete -force $spef
  if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "no extraction: $message"
    estimate_parasitics -global_routing
    return [list estimates $message]
  }
  write_spef $spef
  foreach corner {SS FF SS_shift FF_shift} {
    read_spef -corner $corner $spef
  }
  return [list extracted ""]
}

proc count_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

set markers [count_markers $::env(REPORTS)/route_drc.rpt]

lassign [read_parasitics eco_start] source reason
dict set summary parasitics [expr {$source eq "extracted" ? "extracted (rcx_patterns.rules)" : "global-route estimates, since extraction failed: $reason"}]
report_stage eco_start
report_corners eco_start

# Layers and adjustments as in the routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.1
set_thread_count $::env(THREADS)

# Cells and nets before the repair
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc members {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set connections [dict create]
foreach net [signal_nets $block] {
  dict set connections [$net getName] [members $net]
}

# Adders that the timing views would read short, where the level asks for it
if {$::env(ADDER_SPLIT)} {
  source flow/common/adder_split.tcl
}

# Repair, of the kinds that the level asks for, where there is something to mend
# Each repair runs only on a miss, so that a layout that meets its limits comes through unchanged.
# Hold repair in particular pads endpoints that already meet its margin.
global_route -start_incremental
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}
set misses [electrical_misses]
if {"design" in $::env(ECO_REPAIRS) && $misses > 0} {
  repair_design
}

# Sign-off judges slew on the scan enable's tree in both modes, while the case analysis on scan_en
# holds it constant here and hides it. The tree is repaired a second time with the port free and
# every other net held, since with scan_en free the repair would also buffer paths that scan_en
# reaches only through gates.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[buffer_tree [$output getNet]]
        }
      }
    }
  }
  return $nets
}
set scan_enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
set held_nets {}
foreach net [signal_nets $block] {
  if {$net ni $scan_enable_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set scan_enable_misses [electrical_misses]
if {"design" in $::env(ECO_REPAIRS) && $scan_enable_misses > 0} {
  repair_design
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach mode {func shift} value {0 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
dict set summary misses "electrical $misses, with scan_en free $scan_enable_misses, setup [sta::worst_slack -max], hold [sta::worst_slack -min]"

# Slew misses on nets that the level holds (dont_touch, such as the top's feed), which the repair
# above leaves alone: the net's driver takes the next stronger buffer of its flavour where the sites
# beside it are free, keeping its left or its right edge. Only buffers are resized, and a miss that
# no size mends stays in the reports.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc overlaps_other {block inst box} {
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set bbox [$other getBBox]
    if {[$bbox xMin] < [lindex $box 2] && [$bbox xMax] > [lindex $box 0] &&
        [$bbox yMin] < [lindex $box 3] && [$bbox yMax] > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

# A level may judge its held nets against a tighter slew limit (HELD_SLEW_LIMIT, in ps) than the
# library's, to leave room for the difference between this extraction and sign-off's. The limit
# holds for this loop only.
if {$::env(HELD_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(HELD_SLEW_LIMIT) [current_design]
}
set held_upsized {}
foreach pin_name [slew_violators] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || (![$net isDoNotTouch] && ![$driver isDoNotTouch])} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> strength flavour]} {
    continue
  }
  lassign [$driver getLocation] x y
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  # The smallest stronger size that fits and mends the miss; else the strongest that fits
  set mended 0
  set fitted ""
  foreach size {8 10 12 12f 16f} {
    set bigger [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$bigger eq "NULL" || [string trimright $size f] <= $strength} {
      continue
    }
    set grown [expr {[$bigger getWidth] - $width}]
    foreach left [list $x [expr {$x - $grown}]] {
      if {![overlaps_other $block $driver [list $left $y [expr {$left + [$bigger getWidth]}] [expr {$y + $height}]]]} {
        # The database refuses to resize a held cell: the hold is lifted for the swap only.
        set held_cell [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster $bigger
        $driver setDoNotTouch $held_cell
        $driver setLocation $left $y
        set fitted [$bigger getName]
        set mended [expr {$pin_name ni [slew_violators]}]
        break
      }
    }
    if {$mended} {
      break
    }
  }
  if {$fitted eq ""} {
    lappend held_upsized "[$driver getName] $master: no free sites for a stronger buffer, $pin_name stays over"
  } else {
    lappend held_upsized "[$driver getName] $master to $fitted for $pin_name[expr {$mended ? "" : ", still over"}]"
  }
}
foreach line $held_upsized {
  puts "held net: $line"
}
if {$::env(HELD_SLEW_LIMIT) ne ""} {
  set_max_transition 320 [current_design]
}
dict set summary held [expr {[llength $held_upsized] ? [join $held_upsized "; "] : "none"}]

# A level may ask for setup slack to spare (ECO_SETUP_MARGIN, in ps): the repair then runs whenever
# the worst slack is below it, and aims at it.
set setup_trigger 0
set setup_margin 5
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_trigger $::env(ECO_SETUP_MARGIN)
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {"setup" in $::env(ECO_REPAIRS) && [sta::worst_slack -max] < $setup_trigger} {
  repair_timing -setup -setup_margin $setup_margin
}
if {"hold" in $::env(ECO_REPAIRS) && [sta::worst_slack -min] < 0} {
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  # Hold repair can leave a few endpoints (RSZ-0064), which the reports below show.
  repair_timing -hold -hold_margin 10
}

# Legalise the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
    continue
  }
  if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# What changed
set changed [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed $name 1
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    dict set changed $name 1
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    dict set changed $name 1
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $added)}]

# Nets whose pins changed or moved
# The repair drops the wires of the nets that it connects anew. Nets on resized or moved cells
# keep theirs, which no longer meet the pins, so they go here.
set touched 0
set cleared 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set rewired [expr {![dict exists $connections $name] || [dict get $connections $name] ne [members $net]}]
  foreach iterm [$net getITerms] {
    if {$rewired} {
      break
    }
    set rewired [dict exists $changed [[$iterm getInst] getName]]
  }
  if {!$rewired} {
    continue
  }
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
dict set summary cells "added $added, resized $resized, removed $removed, moved $moved"
dict set summary nets "$touched to route, $cleared of them still wired after the repair"
puts "eco: [dict get $summary cells]; [dict get $summary nets]"

global_route -end_incremental

# Detailed route
# On a routed block the router can stop on a pin without access point (DRT-1231) on a net that
# the repair never touched. That net's wire goes too, and the router runs again.
set drc $::env(REPORTS)/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error "detailed route: $message"
  }
  set cleared 0
  foreach word [regexp -all -inline {[^\s,;:]+} $message] {
    set word [string trim $word "'\"()."]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "detailed route: no net named in $message"
  }
  puts "detailed route: $cleared more nets rerouted after DRT-1231"
}
dict set summary markers "$markers after routing, [count_markers $drc] after the ECO"

# Fill and supplies as in the routing stage
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt
save_stage eco

# Timing of the repaired layout, on the same kind of parasitics as before where extraction allows
lassign [read_parasitics eco] source reason
dict set summary end_parasitics [expr {$source eq "extracted" ? "extracted" : "global-route estimates"}]
report_stage eco
report_corners eco

set report [open $::env(REPORTS)/eco.txt w]
puts $report "repairs: $::env(ECO_REPAIRS)"
puts $report "misses before: [dict get $summary misses]"
puts $report "parasitics for the repair: [dict get $summary parasitics]"
puts $report "parasitics after: [dict get $summary end_parasitics]"
puts $report "slew misses on held nets: [dict get $summary held]"
puts $report "cells: [dict get $summary cells]"
puts $report "nets: [dict get $summary nets]"
puts $report "router markers: [dict get $summary markers]"
foreach stage {eco_start eco} label {before after} {
  puts $report "$label: [join [split [string trim [exec cat $::env(REPORTS)/$stage.summary.txt]] \n] {, }]"
}
close $report
puts [exec cat $::env(REPORTS)/eco.txt]
