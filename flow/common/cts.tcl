# Clock tree stage

source flow/common/setup.tcl
source flow/common/report.tcl
load_stage place
source flow/common/corners.tcl

# Macros on the register tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers that talk to them. Their clock pins leave the clock net for the build and afterwards
# get a leaf buffer of their own, beside the pin and driven like the leaf of the nearest register,
# so they arrive with the registers around them. Hung on that leaf itself, the register file's pins
# took a long wire from the F1 rows and left the leaf with 94 ps of slew at TT.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
}
set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(REGISTER_TREE_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $clock_nets} {
      lappend held_pins $iterm
      $iterm disconnect
    }
  }
}

# Trunks of the design's own, which the tree balances against
if {$::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# Tree of BUFx12-class buffers on M5 wires
# The skew bound keeps the registers on port paths near the mean arrival that the budgets count from.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 20

# Held pins on leaf buffers of their own
set macro_leaves 0
foreach iterm $held_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $inst
      set shortest $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set name macro_leaf_[incr macro_leaves]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, driven as [$leaf getName] beside [$nearest getName]"
}

# Clock nets above the leaves on the upper layers, where the level asks for it
if {$::env(CLOCK_LAYERS) ne ""} {
  source $::env(CLOCK_LAYERS_HOOK)
}

# Fences placed the feeders. The cells of the repair go where there is room, since hold cells for
# the inputs of a full fence would otherwise find none near their registers.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Timing repair against the tree at both corners and in both modes
# The hold margin covers what flat timing at the top reads worse than the tile alone.
read_built_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
if {$::env(HOLD_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage cts
report_corners cts
save_stage cts
