# Lane columns
# Every lane register is fixed in its lane column before any other cell is placed. A column is
# 0.648 um wide and a scan flop 1.35 um, so a register counts as in its column when its centre is,
# and lane L uses only rows whose index is L mod 3. Three lanes apart, registers are 1.944 um apart
# and never touch. Rows count from the bottom of the core.
#
#   output register (code_q)         rows 0 to 21, the bottom 6 um, over the code pins
#   stage A (a_sum_q, a_carry_q)     from row 45, every second row of the lane's class
#   T1 then T2 (t1_q, t2_q)          the top rows, under the symbol pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set column_sites 12
set inset_sites 10
set lanes 80

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set row_count [llength $rows]
set row_sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Sites already taken by taps and end caps
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set row_index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  lappend taken($row_index) [list [expr {([$box xMin] - [$core xMin]) / $site_width}] \
    [expr {([$box xMax] - [$core xMin]) / $site_width}]]
}

proc fits {row_index origin width} {
  if {$origin < 0 || $origin + $width > $::row_sites} {
    return 0
  }
  if {[info exists ::taken($row_index)]} {
    foreach span $::taken($row_index) {
      if {[lindex $span 0] < $origin + $width && $origin < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# Puts the register on the first candidate row that has room with its centre in the column.
proc place_in_column {inst lane candidates} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set start [expr {$::inset_sites + $lane * $::column_sites}]
  set lowest [expr {int(ceil($start - $width / 2.0))}]
  set highest [expr {int(ceil($start + $::column_sites - $width / 2.0)) - 1}]
  set middle [expr {round($start + $::column_sites / 2.0 - $width / 2.0)}]
  set origins {}
  for {set origin $lowest} {$origin <= $highest} {incr origin} {
    lappend origins [list $origin [expr {abs($origin - $middle)}]]
  }
  set origins [lmap entry [lsort -integer -index 1 $origins] {lindex $entry 0}]
  foreach row_index $candidates {
    if {$row_index < 0 || $row_index >= $::row_count} {
      continue
    }
    foreach origin $origins {
      if {[fits $row_index $origin $width]} {
        set row [lindex $::rows $row_index]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[[$::block getCoreArea] xMin] + $origin * $::site_width}] \
          [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend ::taken($row_index) [list $origin [expr {$origin + $width}]]
        return $row_index
      }
    }
  }
  error "columns: no room for [$inst getName] in lane $lane"
}

# Rows of the lane's class from first upwards (step 3) or downwards (step -3)
proc class_rows {lane first step count} {
  set result {}
  set row_index [expr {$first + (($lane - $first) % 3 + 3) % 3}]
  if {$step < 0} {
    set row_index [expr {$first - (($first - $lane) % 3 + 3) % 3}]
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend result $row_index
    incr row_index $step
  }
  return $result
}

# Lane registers by name
array set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_input\.t([12])_q\[(\d+)\]\[(\d+)\]} $name -> stage lane bit]} {
    lappend registers($lane,t) [list [expr {($stage - 1) * 2 + $bit}] $inst]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.a_(sum|carry)_q\[(\d+)\]} $name -> lane word bit]} {
    lappend registers($lane,a) [list [expr {$bit * 2 + ($word eq "carry")}] $inst]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.code_q\[(\d+)\]} $name -> lane bit]} {
    lappend registers($lane,b) [list $bit $inst]
  }
}

set placed 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach group {b a t} {
    if {![info exists registers($lane,$group)]} {
      error "columns: lane $lane has no registers of group $group"
    }
  }

  # Output registers: the lane's class rows in the bottom 6 um, lowest first
  set candidates [class_rows $lane 0 3 8]
  foreach entry [lsort -integer -index 0 $registers($lane,b)] {
    set row_index [place_in_column [lindex $entry 1] $lane $candidates]
    set candidates [lsearch -all -inline -not -exact $candidates $row_index]
    incr placed
  }

  # Stage A: every second class row from row 45, then the rows between
  set spread [class_rows $lane 45 6 60]
  set between [class_rows $lane 48 6 60]
  set candidates [concat $spread $between]
  foreach entry [lsort -integer -index 0 $registers($lane,a)] {
    set row_index [place_in_column [lindex $entry 1] $lane $candidates]
    set candidates [lsearch -all -inline -not -exact $candidates $row_index]
    incr placed
  }

  # T1 and T2 from the top row down
  set candidates [class_rows $lane [expr {$row_count - 1}] -3 12]
  foreach entry [lsort -integer -index 0 $registers($lane,t)] {
    set row_index [place_in_column [lindex $entry 1] $lane $candidates]
    set candidates [lsearch -all -inline -not -exact $candidates $row_index]
    incr placed
  }
}

# Fixed from here on, through routing and ECOs
foreach name [array names registers] {
  foreach entry $registers($name) {
    [lindex $entry 1] setPlacementStatus LOCKED
  }
}
puts "columns: $placed lane registers fixed in 80 columns"
