# Top floorplan: the L outline, macros and feeder fences

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Instances whose names, read without the netlist's escapes, match a glob pattern
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return $found
}

# Exclusive fence over a box, holding the given instances
proc fence {name box instances} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "fence %-10s %4d cells in %.2f x %.2f um at (%.2f, %.2f)" \
    $name [llength $instances] [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}

# Grids
# Macros go on a grid common to the sites and to the M3, M4 and M5 tracks, so that the tiles'
# own tracks run on into the top and the code ports line up with the tiles' pins. The tiles also
# keep to the rows. The SRAMs need only their M4 pins on track.
set site_width 0.054
set row_height 0.27
set macro_grid_x 0.432
set macro_grid_y 2.16
set pin_grid_y 0.048

# Areas
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in {fakeram_256x128 fakeregfile_128x64}} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set free_area [expr {($cell_area + $sram_area) / $utilization}]

# Foot: eight tiles in pin order with plain channels, and the feeder strip above them
lassign [master_size txeq_tile] tile_width tile_height
set margin_x 1.08
set margin_bottom 2.16
set margin_top 1.08
set tile_channel_target 2.0
set tile_x [snap_up $margin_x $macro_grid_x]
set tile_y $margin_bottom
set tile_pitch [snap_up [expr {$tile_width + $tile_channel_target}] $macro_grid_x]
set tile_channel [expr {$tile_pitch - $tile_width}]
set core_right [snap_up [expr {$tile_x + 7 * $tile_pitch + $tile_width}] $site_width]
set die_width [expr {$core_right + $margin_x}]

set strip_height 8.1
set strip_bottom [expr {$tile_y + $tile_height}]
set foot_top [expr {$margin_bottom + [snap_up [expr {$strip_bottom + $strip_height - $margin_bottom}] $row_height]}]

# Upper band, from the north: F1 rows, the SRAMs standing upright, F2 rows
# F1 holds the symbol inputs' port buffers and hold cells beside its registers, about 1.2 um of
# row for each of the 1,280 bits, so it takes 34 rows. F2 takes 32, since each F2 register gets a
# strong driver beside it for the feed.
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set f1_height 9.18
set f2_height 8.64
set sram_gap 1.08
set band_height [snap_up [expr {$f2_height + $sram_gap + $sram_height + $sram_gap + $f1_height}] $row_height]
set core_top [expr {$foot_top + $band_height}]
set die_height [expr {$core_top + $margin_top}]

# The band takes what the foot leaves of the free area. Its width is at least that of the two
# SRAM pairs, the register file and a column of logic on either side of it.
set sram_channel 18.144
set pair_gap 0.432
set regfile_channel 12.096
set core_width [expr {$core_right - $margin_x}]
set foot_free [expr {$core_width * ($foot_top - $margin_bottom) - 8 * $tile_width * $tile_height \
  - 7 * $tile_channel * $tile_height}]
set band_by_area [expr {($free_area - $foot_free) / $band_height}]
set band_by_macros [expr {4 * $sram_width + 2 * $sram_channel + $pair_gap + 2 * $regfile_channel + $regfile_width}]
set band_width [snap_up [expr {max($band_by_area, $band_by_macros)}] $macro_grid_x]
# A speed grade keeps the outline of the base grade: its band width is given.
if {$::env(BAND_WIDTH) ne ""} {
  set band_width $::env(BAND_WIDTH)
}
set band_east [expr {$margin_x + $band_width}]

puts [format "cells %.1f um2, SRAMs %.1f um2, free area at %.0f%%: %.1f um2" \
  $cell_area $sram_area [expr {100 * $utilization}] $free_area]
puts [format "die %.3f x %.3f um, tiles %.3f x %.3f um at a pitch of %.3f um (channel %.3f um)" \
  $die_width $die_height $tile_width $tile_height $tile_pitch $tile_channel]
puts [format "foot top %.3f um, strip %.3f um, band %.3f x %.3f um (%.1f by area, %.1f by macros)" \
  $foot_top [expr {$foot_top - $strip_bottom}] $band_width $band_height $band_by_area $band_by_macros]

# Rows under the tiles hold the code ports' buffers. The row right under the tiles stays empty,
# since its upper rail would lie on the tiles' edge, where the grid puts no vias.
set port_rows 6
set core_bottom [expr {$margin_bottom - $port_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_bottom $core_right $core_top]

# Notch for the PHY's clock generation block
# Rows of the band end at the notch's west edge, and so does the top row of the strip below it,
# whose upper rail would otherwise lie on the notch's edge. Routing is blocked a little inside the
# notch, so that the clock pins on the band's east edge keep their spacing to it.
set notch [list $band_east $foot_top $die_width $die_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu [expr {$foot_top - $row_height}]] && [$box xMax] > [dbu $band_east]} {
    set site [$row getSite]
    set sites [expr {([dbu $band_east] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}
lassign $notch x1 y1 x2 y2
odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer [dbu [expr {$x1 + 0.144}]] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}
puts [format "notch %.3f x %.3f um from (%.3f, %.3f)" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]

# Tiles
for {set k 0} {$k < 8} {incr k} {
  place_macro -macro_name u_tile_$k -location [list [expr {$tile_x + $k * $tile_pitch}] $tile_y] \
    -orientation R0 -exact
}

# History SRAMs in mirrored pairs, pin edges facing the channel between them
set sram_y [snap_down [expr {$core_top - $f1_height - $sram_gap - $sram_height}] $pin_grid_y]
if {$sram_y < $foot_top + $f2_height + $sram_gap} {
  error "the SRAMs do not fit between F1 and F2"
}
set x $margin_x
for {set m 0} {$m < 4} {incr m 2} {
  place_macro -macro_name u_history.u_sram_$m.u_macro -location [list $x $sram_y] \
    -orientation MY -exact
  place_macro -macro_name u_history.u_sram_[expr {$m + 1}].u_macro \
    -location [list [expr {$x + $sram_width + $sram_channel}] $sram_y] -orientation R0 -exact
  set x [expr {$x + 2 * $sram_width + $sram_channel + $pair_gap}]
}

# Register file east of the pairs, its pins facing the sequencer beside the last SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set regfile [$inst getName]
  }
}
set regfile_x [snap_up [expr {$x - $pair_gap + $regfile_channel}] $macro_grid_x]
set regfile_y [snap_down [expr {$sram_y + $sram_height - $regfile_height}] $pin_grid_y]
place_macro -macro_name $regfile -location [list $regfile_x $regfile_y] -orientation R0 -exact

# The register file has about 210 pins on its west edge, three M4 tracks apart. Cells right beside
# them left the router no way in, so a strip in front of the pins is kept free of cells.
set pin_clearance 1.944
odb::dbBlockage_create $block [dbu [expr {$regfile_x - $pin_clearance}]] [dbu $regfile_y] \
  [dbu $regfile_x] [dbu [expr {$regfile_y + $regfile_height}]]

# M5 is blocked over the register file's pin column, so that the router enters every pin on M4
# from the west. A V4 on a pin needs M4 beyond the pin's east end, where the abstract's supply
# straps begin 24 nm away and its M4 obstruction 76 nm away. That gave about 350 markers and
# shorts to both supplies.
set pin_depth 0.024
odb::dbObstruction_create $block [[$db getTech] findLayer M5] [dbu $regfile_x] [dbu $regfile_y] \
  [dbu [expr {$regfile_x + $pin_depth}]] [dbu [expr {$regfile_y + $regfile_height}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# F1 along the band's north edge, under the symbol pins, takes the top f1_height of the band. Its
# registers are fixed in columns before placement, and the rows around them stay open to the port
# buffers and the hold cells on the symbol inputs, which a fence would push out below.

# F2 and relay 1 of the coefficient bus along the band's south edge, where the feed to the tiles
# starts
fence f2 [list $margin_x $foot_top $band_east [expr {$foot_top + $f2_height}]] \
  [concat [instances_matching {u_feeder.g_tile*.f2_*}] [instances_matching {u_coef_bus.relay1_*}]]

# F3 and the last coefficient relay of each tile in the strip right above it, clear of the rows
# that the taps cut beside the tile. The upper rows of the strip stay open for the repeaters of
# the other nets that run east under the notch (reset, scan).
set f3_height 2.7
set f3_bottom [expr {$margin_bottom + [snap_up [expr {$strip_bottom + 2.0 - $margin_bottom}] $row_height]}]
for {set k 0} {$k < 8} {incr k} {
  set left [expr {$tile_x + $k * $tile_pitch}]
  set cells [concat [instances_matching "u_feeder.g_tile\\\[$k\\\].f3_*"] \
    [instances_matching "u_coef_bus.g_tile\\\[$k\\\].relay2_*"]]
  fence f3_tile_$k [list $left $f3_bottom [expr {$left + $tile_width}] [expr {$f3_bottom + $f3_height}]] $cells
}
