# Feed to the tiles, without repeaters
# The symbol feed runs up to 330 um east under the notch from F2 to F3, and relay 1 of the
# coefficient bus reaches a relay above every tile. On M6 over the tiles, 430 um of wire costs
# about 200 ps. A repeater would have to stand in the strip, and each one pulls its net back up to
# the few M6 tracks there. So each of these registers gets a driver of its own, the receiving
# gates stand in the F3 rows, and the nets between them take no repeaters. The router picks their
# layers: held to M6 and M7, about 3,000 of them left the strip with 88,000 shorts on M6 and M7,
# since every one had to climb to M6 inside the F3 rows.
# The registers' own output nets stay free for the scan chains.

set block [ord::get_db_block]

proc group_of {name} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq $name} {
      return [lindex [$region getGroups] 0]
    }
  }
  error "no region $name"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match INV* $master] || [string match BUF* $master]}]
}

# Nets from a driver through buffers and inverters to the registers it feeds
proc feed_cone {net} {
  set cone [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cone {*}[feed_cone [$output getNet]]
        }
      }
    }
  }
  return $cone
}

# Receivers beside relay 2 of each tile, since relay 1 feeds all eight
for {set k 0} {$k < 8} {incr k} {
  set group [group_of f3_tile_$k]
  foreach inst [$group getInsts] {
    if {[string match *relay2_row* [$inst getName]] || [string match *relay2_pin* [$inst getName]]} {
      set receiver [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/D] \
        -buffer_name feed_receiver -net_name feed]
      $group addInst [$block findInst [get_full_name $receiver]]
    }
  }
}

# Inverters that serve one F3 register alone stand beside it
for {set k 0} {$k < 8} {incr k} {
  set group [group_of f3_tile_$k]
  foreach inst [$group getInsts] {
    if {[$inst findITerm D] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set source [driver_of $net]
    if {$source ne "" && [is_buffer $source] && [llength [$net getITerms]] == 2 && [$source getGroup] eq "NULL"} {
      $group addInst $source
    }
  }
}

# Drivers
set feed_nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_feeder.g_tile*.f2_* $name] && ![string match u_coef_bus.relay1_* $name]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set driver [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$output getName]] \
    -buffer_name feed_driver -net_name feed]
  set driver [$block findInst [get_full_name $driver]]
  [group_of f2] addInst $driver
  lappend feed_nets {*}[feed_cone [[$driver findITerm Y] getNet]]
}

set feed_nets [lmap net [lsort -unique $feed_nets] {get_nets [$net getName]}]
set_dont_touch $feed_nets
puts "feed nets: [llength $feed_nets]"

# Code ports
# Each port gets a buffer in the rows under its tile, centred under the tile's code pin and
# port, which share one M3 track. Neighbouring pins are 0.108 um apart and a buffer is 0.27 um
# wide, so consecutive pins take consecutive rows of the five.
set site_width 0.054
set row_height 0.27
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set code_nets {}
set code_buffers {}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_site {taken y left width} {
  while {1} {
    set clash 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span x1 x2
        if {$left < $x2 && $left + $width > $x1} {
          set clash 1
          set left $x2
        }
      }
    }
    if {!$clash} {
      return $left
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^code_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name code_buffer -net_name code]
  set inst [$block findInst [get_full_name $buffer]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set left [expr {round(($x - $width / 2) / $site_width) * $site_width}]
  set row [expr {($bit % 480) % 5}]
  set y [ord::microns_to_dbu [expr {$core_bottom + $row * $row_height}]]
  foreach site_row [$block getRows] {
    if {[[$site_row getBBox] yMin] == $y} {
      $inst setOrient [$site_row getOrient]
    }
  }
  set left [free_site $taken $y [ord::microns_to_dbu $left] [[$inst getMaster] getWidth]]
  dict lappend taken $y [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  lappend code_buffers $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend code_nets [get_nets [[$iterm getNet] getName]]
    }
  }
}
set_dont_touch [concat $code_nets [lmap inst $code_buffers {get_cells [$inst getName]}]]
puts "code port buffers: [llength $code_buffers]"
