# Floorplan and scan targets of the placed tile

source flow/checks/common.tcl
set column_left [expr {[$core xMin] / $dbu + 0.54}]
set column_width 0.648

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Utilization and threshold voltages
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - 58.0) <= 0.5}] [format "%.2f%% of the core at the start (58%% wanted)" $utilization]
} elseif {$stage eq "global_place"} {
  result utilization [expr {$utilization <= 70.0}] [format "%.2f%% of the core after global placement, before repair (70%% at most)" $utilization]
} else {
  # Taps, port buffers and repair add 7 to 10 points to the starting 58%.
  result utilization [expr {$utilization <= 70.0}] [format "%.2f%% of the core after placement (70%% at most)" $utilization]
}
result slvt_share [expr {$slvt <= 0.25 * $cells}] [format "%d of %d cells, %.1f%% (25%% at most)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Routing layers
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $highest} {
        set highest $level
      }
    }
  }
}
result layers [expr {$highest <= 5 && $::env(MAX_ROUTING_LAYER) eq "M5"}] \
  "supply wires and pins up to M$highest, signal routing up to $::env(MAX_ROUTING_LAYER) (M5 at most)"

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  switch -glob $name {
    code_data* { set ok [expr {[$box yMin] == [$die yMin]}] }
    nbr_west_* { set ok [expr {[$box xMin] == [$die xMin]}] }
    nbr_east_* { set ok [expr {[$box xMax] == [$die xMax]}] }
    default { set ok [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Chains and columns exist from the placement on, after the scan stitch.
if {$stage in {floorplan global_place}} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Scan chains, traced through buffers and inverters

check_chains $block

# Lane columns
set lane_errors {}
set output_registers 0
set farthest 0.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^u_input\.t[12]_q\[(\d+)\]|^g_lane\[(\d+)\]\.u_lane\.(?:a_sum|a_carry|code)_q\[(\d+)\]} $name -> t_lane lane bit]} {
    continue
  }
  if {$t_lane ne ""} {
    set lane $t_lane
  }
  lassign [centre $inst] x y
  set column [expr {int(floor(($x - $column_left) / $column_width))}]
  set row [expr {([[$inst getBBox] yMin] - [$core yMin]) / 270}]
  if {$column != $lane} {
    lappend lane_errors "$name centre in column $column"
  }
  if {$row % 3 != $lane % 3} {
    lappend lane_errors "$name in row $row"
  }
  if {![$inst isFixed]} {
    lappend lane_errors "$name not fixed"
  }
  if {[string match *code_q* $name]} {
    incr output_registers
    set port [$block findBTerm code_data\[[expr {6 * $lane + $bit}]\]]
    set pin [$port getBBox]
    set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu) + abs($y - ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$y - [$core yMin] / $dbu > 6.0 || $distance > 6.0} {
      lappend lane_errors [format "%s %.2f um from code_data\[%d\]" $name $distance [expr {6 * $lane + $bit}]]
    }
  }
}
result lane_columns [expr {[llength $lane_errors] == 0 && $output_registers == 480}] \
  [format "%d output registers, farthest %.2f um from its port (6 um at most) %s" $output_registers $farthest [lrange $lane_errors 0 4]]

finish_checks
