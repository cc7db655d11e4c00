# LEF abstract of a level whose outline is not a rectangle

source flow/common/setup.tcl
read_db $::env(BUILD)/$::env(VIEW_STAGE).odb

set top $::env(DESIGN_TOP)
set views $::env(VIEW_DIR)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
write_abstract_lef -bloat_occupied_layers $views/$top.bloat.lef

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Rectangles of a list less one rectangle
proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set left {}
  foreach rect $rects {
    if {![overlaps $rect $hole]} {
      lappend left $rect
      continue
    }
    lassign $rect x1 y1 x2 y2
    if {$y1 < $hy1} { lappend left [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend left [list $x1 $hy2 $x2 $y2] }
    set bottom [expr {max($y1, $hy1)}]
    set upper [expr {min($y2, $hy2)}]
    if {$x1 < $hx1} { lappend left [list $x1 $bottom $hx1 $upper] }
    if {$hx2 < $x2} { lappend left [list $hx2 $bottom $x2 $upper] }
  }
  return $left
}

# Outline
# Every routing layer up to the level's top layer is obstructed over the outline only, the die less
# the area that the level's own routing obstructions keep free on all of them.
set die [box [$block getDieArea]]
set free {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    dict lappend free [box [$obstruction getBBox]] [$layer getName]
  }
}
set holes {}
dict for {rect layers} $free {
  if {[llength $layers] >= $top_level} {
    lappend holes $rect
  }
}
set outline [list $die]
foreach hole $holes {
  set outline [subtract $outline $hole]
}
puts "outline: [llength $outline] rectangles, [llength $holes] areas left free"

# Lanes
# A pin on the edge of the free area but inside the die gets a lane on its own layer to that area,
# one track wider than the pin on either side, so that the level above can reach it.
set lanes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x1 y1 x2 y2
      lassign $die dx1 dy1 dx2 dy2
      if {$x1 <= $dx1 || $y1 <= $dy1 || $x2 >= $dx2 || $y2 >= $dy2} {
        continue
      }
      set layer [$shape getTechLayer]
      set pitch [$layer getPitch]
      foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$y1 >= $hy1 && $y2 <= $hy2 && $x2 <= $hx1} {
          set lane [list $x2 [expr {$y1 - $pitch}] $hx1 [expr {$y2 + $pitch}]]
        } elseif {$x1 >= $hx1 && $x2 <= $hx2 && $y2 <= $hy1} {
          set lane [list [expr {$x1 - $pitch}] $y2 [expr {$x2 + $pitch}] $hy1]
        } else {
          continue
        }
        dict lappend lanes [$layer getName] [list [$bterm getName] $lane]
      }
    }
  }
}

# A lane must hold no metal of the level's other nets
set crossed 0
dict for {layer entries} $lanes {
  foreach net [$block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          lappend shapes [box $shape]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        if {![$wire_box isVia] && [[$wire_box getTechLayer] getName] eq $layer} {
          lappend shapes [box $wire_box]
        }
      }
    }
    foreach entry $entries {
      lassign $entry pin lane
      if {[$net getName] eq $pin} {
        continue
      }
      foreach rect $shapes {
        if {[overlaps $rect $lane]} {
          puts "lane to $pin on $layer crosses [$net getName]"
          incr crossed
        }
      }
    }
  }
}
if {$crossed} {
  error "abstract: $crossed shapes of other nets in the pin lanes"
}

# The bloated abstract with its obstructions replaced
set in [open $views/$top.bloat.lef]
set text [read $in]
close $in
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $top\n" $text]
set obstructions {}
foreach {line layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $text $start $end]] {
  set rects $outline
  if {[dict exists $lanes $layer]} {
    foreach entry [dict get $lanes $layer] {
      set rects [subtract $rects [lindex $entry 1]]
    }
  }
  append obstructions "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstructions "     RECT  [join [lmap value $rect {microns $value}] { }] ;\n"
  }
}
set out [open $views/$top.lef w]
puts -nonewline $out "[string range $text 0 $start]  OBS\n$obstructions  END[string range $text $end end]"
close $out
file delete $views/$top.bloat.lef
puts "abstract: [dict size $lanes] layers with pin lanes, written to $views/$top.lef"
