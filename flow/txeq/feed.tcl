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
# Each tile's output register drives its code pin, and the port lies straight under it. A port
# buffer could only stand in the strip, a tile's height up and back, so these nets are left as
# they are.
set code_nets {}
foreach bterm [$block getBTerms] {
  if {[string match code_data* [$bterm getName]]} {
    lappend code_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $code_nets
