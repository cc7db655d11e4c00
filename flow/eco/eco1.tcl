# ECO 1 on the released top's routed database
# We bring in the cones of the patched netlist that cones.py lists, remove what no longer drives
# anything, place the new cells beside their loads with every other cell locked, hang the new flops
# on their clock's nearest leaf and stitch them into the nearest chains, then repair the endpoints
# that miss and route only what changed.

source flow/common/setup.tcl
source flow/common/report.tcl
read_db $::env(ECO_START)
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/corners.tcl
read_built_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)
set summary [open $reports/eco1.txt w]

proc plain {name} {
  string map {\\ {}} $name
}

proc stored {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [stored $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [stored $name]]
  }
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [stored $name]]
        $bterm connect $net
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

# Parasitics and timing of the released top
# The five worst setup paths at the slow corner and hold paths at the fast one, from its extraction.
proc extract {name} {
  set spef $::env(BUILD)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF SS_shift FF_shift} {
    read_spef -corner $corner $spef
  }
}

proc worst_paths {file args} {
  set channel [open $file w]
  foreach scene {SS FF SS_shift FF_shift} side {max min max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -format summary {*}$args
    }
    puts $channel "$scene $side\n[string trim $text]\n"
  }
  close $channel
}

extract eco1_start
report_stage eco1_start
worst_paths $reports/eco1_start.paths.txt

# Cells and connections of the released top
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

set start_connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_connections [$net getName] [members $net]
  }
}

# Layers and adjustments as in the routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.1
global_route -start_incremental

# Patch
# A new register takes the scan twin of its cell: the SDFHx of the same size and Vt keeps D, CLK and QN.
set new_cells {}
set loaded_nets {}
set estimate [dict create]
set cut_pins {}
set held_touch {}
set new_registers {}
set siblings [dict create]
set changed {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [stored [lindex $words 1]]
    }
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master [stored $name]]
    }
    register {
      lassign $words - name master_name sibling
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        error "eco1: register $name is a $master_name, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [stored $name]]
      lappend new_cells $inst
      lappend new_registers $inst
      dict set siblings $inst [find_inst $sibling]
    }
    disconnect {
      [[find_inst [lindex $words 1]] findITerm [lindex $words 2]] disconnect
    }
    connect {
      lassign $words - inst_name pin net_name
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        error "eco1: no cell $inst_name"
      }
      set net [find_net $net_name]
      if {[dict exists $start_connections [$net getName]]} {
        lappend loaded_nets [$net getName]
        lappend cut_pins [list $inst_name $pin]
      }
      [$inst findITerm $pin] connect $net
    }
    changed {
      lappend changed [find_inst [lindex $words 1]]
    }
    dead {
    }
    default {
      error "eco1: patch line not understood: $line"
    }
  }
}
close $channel
puts $summary "patch: [llength $new_cells] cells, [llength $new_registers] of them registers; [llength $changed] registers with a new input"

# Port buffers
# An input that the released top left unread (s_axi_wdata[15:9]) and the patch reads gets a buffer
# at its pin, as every read input of the released top has.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_connections $name] || [llength [dict get $start_connections $name]] != 1} {
    continue
  }
  set suffix [string map {\\ {} [ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_input_$suffix]
  set buffered [odb::dbNet_create $block eco1_input_net_$suffix]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  dict set estimate $buffer [list $x $y]
  lappend port_buffers $buffer
  lappend new_cells $buffer
}
puts $summary "port buffers: [llength $port_buffers] on inputs that the patch reads first"

# Placement of the new cells
# Each new cell starts at the mean of the cells that it connects to, new ones by their estimate, and
# a few rounds settle the cones. Then only the new cells are legalised.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst $new_cells {
  if {[dict exists $siblings $inst]} {
    dict set estimate $inst [centre [dict get $siblings $inst]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {$inst in $port_buffers} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $estimate $peer]} {
          lassign [dict get $estimate $peer] x y
        } elseif {[dict exists $start_cells [$peer getName]]} {
          lassign [centre $peer] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set estimate $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $estimate $inst]} {
    error "eco1: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimate $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalise_new {block record} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $record $name]
        && [dict get $record $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# A site of room on each side of every new cell keeps the pins of its neighbours reachable, so that
# the router has fewer released wires to move aside.
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
legalise_new $block $start_cells
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 0 -right 0

# Loads on the released buffer trees
# Synthesis cuts a cone at a signal that the released top drives through a tree of buffers. Each new
# load goes to the nearest net of that tree, so that the tree keeps serving the loads that took the
# place of the old ones, and the old loads' buffers stay.
proc buffer_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies {*}[buffer_copies [$output getNet]]
        }
      }
    }
  }
  return $copies
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return ""
}

set retapped 0
foreach cut $cut_pins {
  lassign $cut inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  set root [$iterm getNet]
  lassign [centre [$iterm getInst]] x y
  set best $root
  set best_distance ""
  foreach copy [buffer_copies $root] {
    set driver [net_driver_centre $copy]
    if {$driver eq "" || [$copy isSpecial] || [$copy getSigType] eq "CLOCK"} {
      continue
    }
    lassign $driver dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne $root} {
    $iterm disconnect
    $iterm connect $best
    incr retapped
  }
}
puts $summary "buffer trees: $retapped of [llength $cut_pins] new loads on released nets moved to a nearer net of the net's buffer tree"

# Dead gates
# A gate whose outputs reach no pin or port is removed, and so on back through its cone. Macros,
# registers, clock gates and cells without outputs (taps) stay.
proc driven_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  return $loads
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates [lmap inst [$block getInsts] {$inst getName}]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || ![has_output $inst]
        || [string match ICG* [$master getName]] || [driven_loads $inst] > 0} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
set removed_file [open $reports/eco1_removed.txt w]
puts $removed_file [join [lmap name $removed {plain $name}] \n]
close $removed_file
puts $summary "removed: [llength $removed] gates that drove nothing after the patch"


# Clock
# A new flop takes the nearest leaf net of the tree that clocks its sibling in the released top. A
# leaf takes four new flops at most, so that no leaf's slew and arrival move far from the tree's.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

proc leaves_below {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaves_below [$output getNet]]
        }
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

proc leaf_driver_distance {net inst} {
  lassign [centre $inst] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  return 1e12
}

set loaded_leaves {}
set domain_leaves [dict create]
foreach inst $new_registers {
  set sibling_clock [[[dict get $siblings $inst] findITerm CLK] getNet]
  set root [clock_root $sibling_clock]
  if {![dict exists $domain_leaves $root]} {
    dict set domain_leaves $root [leaves_below $root]
  }
  set best ""
  foreach leaf [dict get $domain_leaves $root] {
    if {[llength [lsearch -all -exact $loaded_leaves $leaf]] >= 4} {
      continue
    }
    set distance [leaf_driver_distance $leaf $inst]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  lappend loaded_leaves $best
}
puts $summary "clock: [llength $new_registers] flops on [llength [lsort -unique [lmap inst $new_registers {[[$inst findITerm CLK] getNet] getName}]]] leaves of [dict size $domain_leaves] clock trees"

# Scan
# Each new flop goes into the chain of its nearest scan flop, ahead of it, while that chain holds
# fewer than 400 flops. It takes that flop's scan enable.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {[llength [set next [scan_successors $net]]] == 1} {
    set flop [lindex $next 0]
    dict set chain_of $flop $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}

foreach inst $new_registers {
  lassign [centre $inst] x y
  set best ""
  dict for {flop chain} $chain_of {
    if {[dict get $chain_length $chain] >= 400} {
      continue
    }
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no chain with room for [$inst getName]"
  }
  set chain [dict get $chain_of $best]
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $previous
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set chain_of $inst $chain
  dict incr chain_length $chain
}
puts $summary "scan: chains of [lsort -integer [dict values $chain_length]] flops"
write_def $::env(BUILD)/place.def

# Nets to route: every net whose pins changed, with its old wires removed
proc route_changed {block start_connections} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_connections $name] && [dict get $start_connections $name] eq [members $net]} {
      continue
    }
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}

# Detailed route of what changed
# On a routed block the router can stop on a pin without access point (DRT-1231) on a net that the
# ECO never touched. That net's wire goes too, and the router runs again.
proc route_again {block drc} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc} message]} {
      return
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error "detailed route: $message"
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:]+} $message] {
      set net [$block findNet [string trim $word "'\"()."]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$cleared == 0} {
      error "detailed route: no net named in $message"
    }
  }
}


# Repair
# Timing on the extracted patch. Every cell of the released top is held in place and unchanged, and
# every net that the patch left as it was is held, so that a miss is mended on the new cells and
# nets and by buffers that part new loads from old drivers. Each repair runs only on a miss. The
# margins stand above the new paths' misses and below the released top's worst flow slack
# (+28 ps setup, +10.9 ps hold), so that no released endpoint is padded. A round whose routing
# leaves a miss is followed by another, three in all at most.

# Electrical repair on the nets that miss a limit, and no others: the buffers that the repair adds
# for sharper edges over the blocks answer no limit and would add some 300 cells.
proc limit_violator_nets {block} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

proc connections {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set result [$net getName] [members $net]
    }
  }
  return $result
}

proc placements {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

set routed [route_changed $block $start_connections]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
route_again $block $reports/eco1_drc.rpt
puts $summary "patch routed: $routed nets"

set stage eco1_patched
for {set round 1} {$round <= 3} {incr round} {
  extract $stage
  report_stage $stage
  worst_paths $reports/$stage.paths.txt
  set violating [limit_violator_nets $block]
  set setup_start [sta::worst_slack -max]
  set hold_start [sta::worst_slack -min]
  puts $summary "repair round $round: nets over an electrical limit [llength $violating], setup $setup_start, hold $hold_start before it"
  if {[llength $violating] == 0 && $setup_start >= 0 && $hold_start >= 0} {
    break
  }

  set round_connections [connections $block]
  set before_repair [placements $block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_touch $inst
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && [dict exists $start_connections $name]
        && [dict get $start_connections $name] eq [dict get $round_connections $name]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  global_route -start_incremental

  set limited {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && $net ni $violating} {
      $net setDoNotTouch 1
      lappend limited $net
    }
  }
  set freed {}
  foreach net $violating {
    if {[$net isDoNotTouch] && $net in $held_nets} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  if {[llength $violating] > 0} {
    repair_design
  }
  foreach net $limited {
    $net setDoNotTouch 0
  }
  foreach net $freed {
    $net setDoNotTouch 1
  }
  # Later rounds mend misses only, with no margin, so that they add few cells.
  set setup_margin [expr {$round == 1 ? 20 : 0}]
  set hold_margin [expr {$round == 1 ? 10 : 0}]
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $hold_margin
  }

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held_touch {
    $inst setDoNotTouch 0
  }
  set held_touch {}
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  legalise_new $block $before_repair
  incr routed [route_changed $block $round_connections]
  global_route -end_incremental
  route_again $block $reports/eco1_drc.rpt
  set stage eco1_repair_$round
}

# Fill, supplies and the result
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage eco1
file copy -force $reports/eco1_drc.rpt $reports/route_drc.rpt

extract eco1
report_stage eco1
report_corners eco1
worst_paths $reports/eco1.paths.txt

# New paths: those that start or end at a new register or at a register with a new input
set touched [concat $new_registers $changed]
set to_pins [get_pins [lmap inst $touched {format %s/D [$inst getName]}]]
set from_pins [get_pins [lmap inst $new_registers {format %s/CLK [$inst getName]}]]
worst_paths $reports/eco1_new_to.paths.txt -to $to_pins
worst_paths $reports/eco1_new_from.paths.txt -from $from_pins

# Paths through the released nets and clock leaves that gained a load
set loaded_nets [lsort -unique $loaded_nets]
worst_paths $reports/eco1_loaded.paths.txt -through [get_nets $loaded_nets]
set leaf_flops {}
foreach leaf [lsort -unique $loaded_leaves] {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
      lappend leaf_flops [$inst getName]
    }
  }
}
worst_paths $reports/eco1_leaf_to.paths.txt -to [get_pins [lmap name $leaf_flops {format %s/D $name}]]
worst_paths $reports/eco1_leaf_from.paths.txt -from [get_pins [lmap name $leaf_flops {format %s/CLK $name}]]

# Figures against the released top
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {![string match FILL* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      incr added
    }
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
puts $summary "cells: added $added (fill aside), removed [llength $removed], resized $resized, moved $moved"
puts $summary "nets: $routed routed in all"
close $summary
puts [exec cat $reports/eco1.txt]
