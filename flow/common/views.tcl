# Views of a level for the level above, one corner a session

source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/views
file mkdir $views

read_db $::env(BUILD)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  $views/$::env(DESIGN_TOP)_$corner.lib

# The top routes over a tile only above its top layer, so every layer in use is closed.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
