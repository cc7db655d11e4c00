# Adders on port paths, split into gates that the timing views keep
#
# The layout tool's timing-model writer leaves out the arcs from one output of a cell to another,
# and ASAP7's only such arcs are the full and half adders' CON to SN (runs/model_writer_probe_1.rst).
# A port whose worst path runs through one of them gets a view that is short by that arc, up to
# 29 ps at the slow corner in the tile (runs/tile_model_check_2.rst). Here each loaded scene is
# timed twice, with those arcs and without; where a port's worst slack differs by more than
# ADDER_SPLIT_MARGIN ps, the adders whose CON to SN arc lies on its worst path are replaced by
# gates of the same flavour: SN by XOR2 and XNOR2, CON by MAJ and an inverter. The rounds go on
# until no port differs, since a split can bring another adder onto a worst path.
#
# New cells are NAME_split_xor, _sn, _vote and _con, and new nets NAME_split_ab and _maj: no cell
# shares a name with a net, which a Verilog netlist does not allow.
#
# Sourced by the ECO stage after its snapshot of cells and nets, so that what changes here is
# legalised and routed with the repair. Reads $block.

set adder_margin [expr {[info exists ::env(ADDER_SPLIT_MARGIN)] ? $::env(ADDER_SPLIT_MARGIN) : 2.0}]
set adder_rounds 6

# A port's figures are the worst over the loaded scenes, unless the level names scenes to judge one
# by one (ADDER_SPLIT_SCENES): a view is written for each corner, and a fast corner's path through
# an adder can differ where the slow corner's worst path runs elsewhere.
set ::adder_scenes [expr {[info exists ::env(ADDER_SPLIT_SCENES)] ? $::env(ADDER_SPLIT_SCENES) : ""}]
set ::adder_kinds {}
if {$::adder_scenes eq ""} {
  set ::adder_kinds {{max {}} {min {}}}
} else {
  foreach scene $::adder_scenes {
    lappend ::adder_kinds [list max $scene] [list min $scene]
  }
}

proc port_side {port} {
  return [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
}

proc adder_cells {} {
  get_cells -quiet -filter "ref_name =~ FAx1_ASAP7_75t_* || ref_name =~ HAxp5_ASAP7_75t_*" *
}

proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    if {$::adder_scenes eq ""} {
      dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
      continue
    }
    set figures {}
    foreach entry $::adder_kinds {
      lassign $entry kind scene
      set paths [find_timing_paths [port_side $port] $port -path_delay $kind -scenes $scene]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}

# Adders whose CON to SN arc lies on the port's worst path of the given kind
proc adders_on_path {port kind scene} {
  set found {}
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  foreach path [find_timing_paths [port_side $port] $port -path_delay $kind {*}$scenes] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string match */SN $name] && $previous eq "[string range $name 0 end-3]/CON"} {
        lappend found [string range $name 0 end-3]
      }
      set previous $name
    }
  }
  return $found
}

# A new gate at the adder's place, its pins on the given nets ({PIN NET ...})
proc add_gate {block cell name location connections} {
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$gate findITerm $pin] connect $net
  }
}

proc split_adder {block name} {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master all flavour
  foreach pin {A B CI CON SN} {
    set iterm [$inst findITerm $pin]
    set $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  set location [$inst getLocation]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[string match HAxp5* $master]} {
    # Half adder: SN = !(A ^ B), CON = !(A & B)
    if {$SN ne "NULL"} {
      add_gate $block XNOR2x1_ASAP7_75t_$flavour ${name}_split_sn $location [list A $A B $B Y $SN]
    }
    if {$CON ne "NULL"} {
      add_gate $block NAND2x1_ASAP7_75t_$flavour ${name}_split_con $location [list A $A B $B Y $CON]
    }
    return
  }
  # Full adder: SN = !(A ^ B ^ CI), CON = !MAJ(A, B, CI)
  if {$SN ne "NULL"} {
    set partial [odb::dbNet_create $block ${name}_split_ab]
    add_gate $block XOR2x1_ASAP7_75t_$flavour ${name}_split_xor $location [list A $A B $B Y $partial]
    add_gate $block XNOR2x1_ASAP7_75t_$flavour ${name}_split_sn $location [list A $partial B $CI Y $SN]
  }
  if {$CON ne "NULL"} {
    set majority [odb::dbNet_create $block ${name}_split_maj]
    add_gate $block MAJx2_ASAP7_75t_$flavour ${name}_split_vote $location [list A $A B $B C $CI Y $majority]
    add_gate $block INVx1_ASAP7_75t_$flavour ${name}_split_con $location [list A $majority Y $CON]
  }
}

set ports [concat [all_inputs -no_clocks] [all_outputs]]
set split_total 0
set adder_log {}
for {set round 1} {$round <= $adder_rounds} {incr round} {
  set adders [adder_cells]
  set with [port_slacks $ports]
  set_disable_timing -from CON -to SN $adders
  set without [port_slacks $ports]
  unset_disable_timing -from CON -to SN $adders
  set targets [dict create]
  set differing 0
  set worst 0.0
  foreach port $ports {
    set name [get_full_name $port]
    set index 0
    foreach entry $::adder_kinds {
      lassign $entry kind scene
      set a [lindex [dict get $with $name] $index]
      set b [lindex [dict get $without $name] $index]
      incr index
      if {$a eq "" || $b eq "" || abs($a) > 1e20 || abs($b) > 1e20} {
        continue
      }
      set gap [expr {abs($b - $a)}]
      if {$gap > $adder_margin} {
        incr differing
        set worst [expr {max($worst, $gap)}]
        foreach adder [adders_on_path $port $kind $scene] {
          dict set targets $adder 1
        }
      }
    }
  }
  lappend adder_log [format "round %d: %d adders, %d port figures differ by over %.1f ps (worst %.1f ps), %d adders split" \
    $round [llength $adders] $differing $adder_margin $worst [dict size $targets]]
  puts [lindex $adder_log end]
  if {$differing == 0} {
    break
  }
  if {[dict size $targets] == 0} {
    error "adder split: $differing port figures differ, but no worst path runs through CON to SN"
  }
  foreach adder [dict keys $targets] {
    incr split_total
    split_adder $block $adder
  }
  # The new nets have no parasitics until the ECO's route and extraction, so later rounds read
  # them as ideal wires.
}
if {$differing != 0} {
  error "adder split: port figures still differ after $adder_rounds rounds"
}
set report [open $::env(REPORTS)/adder_split.txt w]
puts $report [join $adder_log \n]
puts $report "adders split: $split_total"
close $report
global_connect
