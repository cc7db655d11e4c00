# Congestion map of a routed DEF, written as the GUI's routing heat map

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The routing stage's layers and adjustments. Overflow is allowed so that the map covers every net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.1
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
