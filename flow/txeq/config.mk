# txeq: the top level, with the eight tiles and five SRAMs as macros

DESIGN_TOP := txeq
RTL_FILES := rtl/txeq_pkg.sv rtl/txeq_clock_gate.sv rtl/txeq_reset.sv rtl/txeq_feeder.sv \
  rtl/txeq_capture.sv rtl/txeq_sram_256x128.sv rtl/txeq_history.sv rtl/txeq_rf_128x64.sv \
  rtl/txeq_lms.sv rtl/txeq_axi.sv rtl/txeq_ctrl.sv rtl/txeq_coef_bus.sv \
  rtl/txeq_lane.sv rtl/txeq_tile_input.sv rtl/txeq_tile_coef.sv rtl/txeq_tile.sv rtl/txeq.sv
BLACKBOXES := txeq_tile
SDC_FUNC := constraints/txeq.func.sdc
SDC_SHIFT := constraints/txeq.shift.sdc

# Macros: the hardened tile and the platform's SRAMs
TILE_VIEWS := build/txeq_tile/views
MACRO_LEFS := $(TILE_VIEWS)/txeq_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(TILE_VIEWS)/txeq_tile_$(CORNER).lib $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_GDS := build/txeq_tile/final.gds
# The platform's SRAM models come with no layout
GDS_ALLOW_EMPTY := fake.*

# The SRAMs hang on the register tree. The tiles' clock pins get a trunk of their own, and the
# tree balances the registers against it and the tiles' insertion delay.
REGISTER_TREE_MACROS := fakeram_256x128 fakeregfile_128x64
CLOCK_TRUNK_TCL := flow/txeq/clock_trunk.tcl
CLOCK_LAYERS := M5-M7

# The port budgets count from the mean arrival of a 450 ps tree, so each input needs about 50 ps of
# hold at both corners. Hold repair may use the regular-Vt delay cells, which the default list bars.
# A second round after the second global route mends the paths whose estimates that route moved.
HOLD_ROUNDS := 2
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Flat timing reads the tile's own netlist and parasitics in place of its views.
FLAT_TILE_BUILD := build/txeq_tile
FLAT_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
SYNTH_EFFORT := medium
SYNTH_AIM := 0.93
LEAK_PRICE :=

# Floorplan
UTILIZATION := 52
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
FLOORPLAN_TCL := flow/txeq/floorplan.tcl
PINS_TCL := flow/txeq/pins.tcl
PDN_TCL := flow/txeq/pdn.tcl
TAPS_TCL := flow/txeq/taps.tcl

# Placement
SCAN_CHAINS := 16
PRE_PLACE_TCL := flow/txeq/feeder_columns.tcl flow/txeq/feed.tcl
POST_PLACE_TCL := flow/txeq/port_buffers.tcl
PLACE_DENSITY := 0.62
PLANT_TCL := flow/txeq/plant_notch_cell.tcl
