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
  return [expr {[string match *INV* $master] || [string match BUF* $master]}]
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
set feed_drivers {}
set coef_drivers {}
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
  if {[regexp {g_tile\[(\d+)\]} $name -> tile]} {
    lappend feed_drivers [list $tile [lindex [$inst getLocation] 0] $driver]
  } else {
    lappend coef_drivers $driver
  }
}

# Repeaters in the channels
# Each net gets a row of the channels and runs east on M6 at that height: the nets of tiles 1 to 3
# in the rows under the strip, then the coefficients, then tiles 4 to 7 further down, about three
# nets a row. A net takes a repeater in the channel west of its tile, and then in every second
# channel westwards while the stretch back to its F2 register is over 100 um, but never in a
# channel less than 30 um east of that register. A stretch is then at most about 170 um of wire
# with its climb, which a BUFx6f drives within the slew limit even where the router detours. The coefficient nets take one
# repeater in every second channel, which also drives the two tiles beside it, where the net has
# a receiver in every tile. The nets of tile 0 run straight down into its F3 rows. A channel row
# holds three repeaters at most, spread along it, since every repeater takes a net down from
# M6 and one back up. With fewer, the repeaters of channel 2, where tiles 5 to 7 meet, spill up to
# 85 um from their rows.
set repeater_cell BUFx6f_ASAP7_75t_R
# A level may take a stronger repeater (FEED_REPEATER); BUFx8 is the widest of which three still
# fit in a channel row.
if {[info exists ::env(FEED_REPEATER)] && $::env(FEED_REPEATER) ne ""} {
  set repeater_cell $::env(FEED_REPEATER)
}
set repeater_width [[[ord::get_db] findMaster $repeater_cell] getWidth]
set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
array set channel_rows {}
array set channel_used {}
foreach row [$block getRows] {
  if {[regexp {^CHANNEL_ROW_(\d+)_} [$row getName] -> channel]} {
    lappend channel_rows($channel) [list [lindex [$row getOrigin] 1] $row]
  }
}
set channel_count [llength [array names channel_rows]]
for {set channel 0} {$channel < $channel_count} {incr channel} {
  set channel_rows($channel) [lmap entry [lsort -integer -index 0 $channel_rows($channel)] {lindex $entry 1}]
}
set channel_height [llength $channel_rows(0)]

proc channel_left {channel} {
  return [[[lindex $::channel_rows($channel) 0] getBBox] xMin]
}

# Puts a new repeater on the free site nearest its row, searching up and down the channel
proc place_repeater {inst channel row_index} {
  for {set step 0} {$step < $::channel_height} {incr step} {
    foreach index [list [expr {$row_index - $step}] [expr {$row_index + $step}]] {
      if {$index < 0 || $index >= $::channel_height} {
        continue
      }
      set row [lindex $::channel_rows($channel) $index]
      set used [expr {[info exists ::channel_used($channel,$index)] ? $::channel_used($channel,$index) : 0}]
      set free [expr {[[$row getBBox] dx] - 2 * $::tap_width - $::repeater_width}]
      set site [[$row getSite] getWidth]
      set x [expr {[[$row getBBox] xMin] + $::tap_width + $used * ($free / 2 / $site) * $site}]
      if {$used < 3} {
        set ::channel_used($channel,$index) [expr {$used + 1}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "feed: channel $channel is full"
}

# Inserts repeaters ahead of the given loads, at the stops from the last one back to the first
proc repeat {loads stops} {
  foreach stop [lreverse $stops] {
    lassign $stop channel row_index
    set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $loads \
      -buffer_name feed_repeater -net_name feed]
    set repeater [$::block findInst [get_full_name $repeater]]
    if {[$repeater getGroup] ne "NULL"} {
      [$repeater getGroup] removeInst $repeater
    }
    place_repeater $repeater $channel $row_index
    lappend ::repeaters $repeater
    set loads [get_pins [$repeater getName]/A]
  }
}

proc load_pins {driver} {
  set pins {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set ordered {}
foreach tile {1 2 3 coef 4 5 6 7} {
  if {$tile eq "coef"} {
    foreach driver $coef_drivers {
      lappend ordered [list coef 0 0 $driver]
    }
    continue
  }
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $feed_drivers $tile]] {
    lappend ordered [list feed {*}$entry]
  }
}

set repeaters {}
set clearance [ord::microns_to_dbu 30]
set reach [ord::microns_to_dbu 100]
set net_index 0
foreach entry $ordered {
  lassign $entry kind tile x driver
  set row_index [expr {$channel_height - 1 - $net_index * $channel_height / [llength $ordered]}]
  incr net_index

  if {$kind eq "coef"} {
    # Synthesis may leave a strong inverter between the driver and the receivers
    set net [[$driver findITerm Y] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
      set group [[$iterm getInst] getGroup]
      if {[$iterm isInputSignal] && $group ne "NULL" && [regexp {^f3_tile_(\d+)$} [$group getName] -> load_tile]} {
        lappend coef_loads($load_tile) [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength [array names coef_loads]] != 8} {
      # The valid bit and the tile's number go to gates that placement puts later
      array unset coef_loads
      continue
    }
    set loads {}
    for {set channel 6} {$channel >= 0} {incr channel -2} {
      set loads [concat $coef_loads($channel) $coef_loads([expr {$channel + 1}]) $loads]
      repeat $loads [list [list $channel $row_index]]
      set loads [get_pins [[lindex $repeaters end] getName]/A]
    }
    array unset coef_loads
    continue
  }

  # Channels from the one west of the tile back towards the F2 register
  set last [expr {$tile - 1}]
  set first $last
  while {$first > 0 && [channel_left [expr {$first - 1}]] >= $x + $clearance} {
    incr first -1
  }
  set channels [list $last]
  while {[channel_left [lindex $channels 0]] - $x > $reach && [lindex $channels 0] > $first} {
    set channels [linsert $channels 0 [expr {max($first, [lindex $channels 0] - 2)}]]
  }
  set stops [lmap channel $channels {list $channel $row_index}]
  repeat [load_pins $driver] $stops
}
puts "feed repeaters: [llength $repeaters] in $channel_count channels"

foreach driver [concat [lmap entry $feed_drivers {lindex $entry 2}] $coef_drivers] {
  lappend feed_nets {*}[feed_cone [[$driver findITerm Y] getNet]]
}
set feed_nets [lmap net [lsort -unique $feed_nets] {get_nets [$net getName]}]
set_dont_touch $feed_nets
set_dont_touch [lmap inst $repeaters {get_cells [$inst getName]}]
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
