# Timing model of a level at one corner, with its hardened blocks flat

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set parasitics $::env(VIEW_PARASITICS)
if {[file isdirectory $parasitics]} {
  set parasitics $parasitics/$corner.spef
}

# Design
# With parasitics of the level, its blocks are read as netlists with their own parasitics. Without,
# the model comes from the placed database, with the blocks' own models and estimated wires.
if {[file exists $parasitics]} {
  foreach lib [concat $::env(LIB_FILES) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  foreach netlist $::env(VIEW_BLOCK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  set source "extracted, $parasitics"
} else {
  source flow/common/setup.tcl
  read_db $::env(BUILD)/$::env(VIEW_STAGE).odb
  set_parasitics
  estimate_parasitics -placement
  set source "estimated from the placement in $::env(BUILD)/$::env(VIEW_STAGE).odb, blocks by their models"
}

# Constraints as for the tile's views, without driving cells and with the tree as built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics after set_load, and each block's under its instances
if {[file exists $parasitics]} {
  read_spef $parasitics
  foreach cell [get_cells -filter "ref_name == $::env(VIEW_BLOCK)" *] {
    read_spef -path [get_full_name $cell] $::env(VIEW_BLOCK_SPEF)
  }
  append source "; blocks flat, $::env(VIEW_BLOCK_SPEF)"
}
puts "parasitics: $source"
report_clock_latency -digits 1 > $views/${top}_$corner.latency.txt

# The level's own settings of the writing session (tools/hooks)
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}

set model $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.raw

# The source of the parasitics goes into the model's header
set raw [open $model.raw]
set out [open $model w]
puts $out [gets $raw]
puts $out "/* parasitics: $source */"
fcopy $raw $out
close $raw
close $out
file delete $model.raw
