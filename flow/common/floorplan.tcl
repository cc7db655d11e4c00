# Floorplan stage: netlist, scan flops, outline, taps, pins and power grid

source flow/common/setup.tcl

read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)

source flow/common/scan_swap.tcl

# Outline and rows
source $::env(FLOORPLAN_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Taps and end caps
# signoff wants every cell within 30 um of a tap. Taps 25 um apart in each row keep well inside that.
if {$::env(TAPS_TCL) ne ""} {
  source $::env(TAPS_TCL)
} else {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
}

source $::env(PINS_TCL)
source $::env(PDN_TCL)

# Every supply must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area > $reports/floorplan_area.txt
save_stage floorplan
