# Floorplan and scan targets of the top

source flow/checks/common.tcl

proc microns {value} {
  expr {$value / $::dbu}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# The notch is the floorplan's first placement blockage.
set notch [[lindex [$block getBlockages] 0] getBBox]
set band_east [$notch xMin]
set foot_top [$notch yMin]

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    txeq_tile { lappend tiles [list [[$inst getBBox] xMin] $inst] }
    fakeram_256x128 { lappend srams [list [[$inst getBBox] xMin] $inst] }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# Utilization
# The top's own cells and SRAMs over the L's core, less the tiles and the channels between them
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in {fakeram_256x128 fakeregfile_128x64}} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] \
  - [microns [expr {[$core xMax] - $band_east}]] * [microns [expr {[$core yMax] - $foot_top}]]}]
set first [[lindex $tiles 0] getBBox]
set last [[lindex $tiles end] getBBox]
set foot_blocked [expr {[microns [expr {[$last xMax] - [$first xMin]}]] * [microns [$first dy]]}]
set free_area [expr {$core_area - $foot_blocked}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set figures [format "cells %.1f um2 and SRAMs %.1f um2 over %.1f um2" $cell_area $macro_area $free_area]
if {$stage eq "floorplan"} {
  # The band may come out wider than 52% asks only where the SRAM row needs the width, and then it
  # ends one register file channel (12.1 um) east of the register file.
  set macro_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
      set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
  }
  set east_channel [microns [expr {$band_east - $macro_east}]]
  set ok [expr {abs($utilization - 52.0) <= 0.5 || ($utilization < 52.0 && $east_channel <= 12.1 + 0.432)}]
  result utilization $ok [format "%.2f%% at the start (52%% wanted, less where the SRAM row sets the band, %.3f um east of it), %s" \
    $utilization $east_channel $figures]
} else {
  # Port buffers, the clock tree and about 3,300 hold cells on the inputs added 8.5 points in the
  # first routed run. The ceiling leaves about as much again.
  set when [expr {$stage eq "global_place" ? "after global placement, before repair" : "at $stage"}]
  result utilization [expr {$utilization <= 66.0}] [format "%.2f%% %s (66%% at most), %s" $utilization $when $figures]
}
result slvt_share [expr {$slvt <= 0.25 * $cells}] [format "%d of %d cells, %.1f%% (25%% at most)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Notch
# Global placement leaves cells where legalization has yet to move them, so its cells are not judged.
set intruders {}
foreach inst [$block getInsts] {
  if {$stage ne "global_place" && [overlaps [$inst getBBox] [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]} {
    lappend intruders [plain_name $inst]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $band_east && [$box yMax] > $foot_top} {
        lappend intruders [plain_name $bterm]
      }
    }
  }
}
result notch [expr {[llength $intruders] == 0}] [format "%d cells or pins in the notch %.2f x %.2f um %s" \
  [llength $intruders] [microns [$notch dx]] [microns [$notch dy]] [lrange $intruders 0 4]]

# Pin edges
# Codes straight under the tiles' code pins, clock pins on the band's east edge, symbols, reset and
# AXI on the band's north edge, back-channel and scan on the west edge
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  set box [$bterm getBBox]
  switch -glob $name {
    code_data* {
      regexp {\[(\d+)\]} $name -> bit
      set tile [lindex $tiles [expr {$bit / 480}]]
      set pin [[$tile findITerm "code_data\[[expr {$bit % 480}]\]"] getBBox]
      set ok [expr {[$box yMin] == [$die yMin] && abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) <= 2}]
    }
    clk - aclk_en {
      set ok [expr {[$box xMax] == $band_east && [$box yMin] >= $foot_top}]
    }
    sym_* - rst_n - s_axi_* {
      set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $band_east}]
    }
    bc_* - scan_* {
      set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] + [$box yMax] >= 2 * [$first yMax]}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Tiles in pin order
set tile_errors {}
set widest 0.0
for {set k 0} {$k < [llength $tiles]} {incr k} {
  set tile [lindex $tiles $k]
  if {[plain_name $tile] ne "u_tile_$k"} {
    lappend tile_errors "[plain_name $tile] in place $k"
  }
  if {[$tile getOrient] ne "R0"} {
    lappend tile_errors "[plain_name $tile] in [$tile getOrient]"
  }
  if {[[$tile getBBox] yMin] != [$first yMin]} {
    lappend tile_errors "[plain_name $tile] off the row of tiles"
  }
  if {$k > 0} {
    set channel [microns [expr {[[$tile getBBox] xMin] - [[[lindex $tiles [expr {$k - 1}]] getBBox] xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0 || $channel > 10.0} {
      lappend tile_errors [format "channel of %.3f um west of %s" $channel [plain_name $tile]]
    }
  }
}
result tiles [expr {[llength $tiles] == 8 && [llength $tile_errors] == 0}] \
  [format "%d tiles, widest channel %.3f um (10 um at most) %s" [llength $tiles] $widest $tile_errors]

# SRAM pairs
# Each pair is mirrored, so that both pin edges face the channel between them.
set sram_errors {}
set narrowest ""
foreach {west east} $srams {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend sram_errors "[plain_name $west] [$west getOrient], [plain_name $east] [$east getOrient]"
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$narrowest eq "" || $channel < $narrowest} {
    set narrowest $channel
  }
}
result sram_channels [expr {[llength $srams] == 4 && [llength $sram_errors] == 0 && $narrowest >= 18.0}] \
  [format "%d SRAMs, narrowest pin channel %.3f um (18 um at least) %s" [llength $srams] $narrowest $sram_errors]

# Routing layers
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # Opcode 12 ends the wire.
    while {[$decoder next] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
result layers [expr {$highest <= 7 && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "wires and pins up to M$highest, signal routing up to $::env(MAX_ROUTING_LAYER) (M7 at most)"

# Chains exist from the placement on, after the scan stitch.
if {$stage in {floorplan global_place}} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Scan chains
# A chain is traced through buffers and inverters to the next scan input, tile scan pin or port.

check_chains $block

# Tile chains
# Port 16 + 8k + i runs to scan_in[i] of tile k, and its scan_out[i] back to the port of that number.
set tile_chain_errors {}
set tile_chains 0
foreach tile $tiles {
  regexp {(\d+)$} [plain_name $tile] -> k
  for {set i 0} {$i < 8} {incr i} {
    set port [expr {$::env(SCAN_CHAINS) + 8 * $k + $i}]
    set loads [scan_loads [[$block findBTerm scan_in\[$port\]] getNet]]
    if {$loads ne [list [list tile "u_tile_$k/scan_in\[$i\]"]]} {
      lappend tile_chain_errors "scan_in\[$port\] reaches $loads"
    }
    set loads [scan_loads [[$tile findITerm scan_out\[$i\]] getNet]]
    if {$loads ne [list [list port "scan_out\[$port\]"]]} {
      lappend tile_chain_errors "u_tile_$k/scan_out\[$i\] reaches $loads"
    }
    incr tile_chains
  }
}
result tile_chains [expr {$tile_chains == 64 && [llength $tile_chain_errors] == 0}] \
  "$tile_chains tile chains on their own ports [lrange $tile_chain_errors 0 3]"

finish_checks
