# Views of a level for the level above, one corner a session

source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(BUILD)/views
file mkdir $views

# The views carry the tree's insertion delay, which the level above balances its own tree against.
read_db $::env(BUILD)/$stage.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(BUILD)/$stage.spef]} {
  read_spef $::env(BUILD)/$stage.spef
} else {
  estimate_parasitics -placement
}
report_clock_latency -digits 1 > $views/$::env(DESIGN_TOP)_$corner.latency.txt

# The level's own settings of the writing session (tools/hooks)
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  $views/$::env(DESIGN_TOP)_$corner.lib

# The top routes over a tile only above its top layer, so every layer in use is closed.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
