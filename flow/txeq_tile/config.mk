# txeq_tile: one hardened tile of four pins

DESIGN_TOP := txeq_tile
RTL_FILES := rtl/txeq_pkg.sv rtl/txeq_lane.sv rtl/txeq_tile_input.sv rtl/txeq_tile_coef.sv rtl/txeq_tile.sv
BLACKBOXES :=
SDC_FUNC := constraints/txeq_tile.func.sdc
SDC_SHIFT := constraints/txeq_tile.shift.sdc

# Synthesis
# Synthesis aims at 93% of the period, which leaves about 65 ps for the scan swap (some 18 ps a
# path) and for what placement loses on the estimate.
SYNTH_EFFORT := high
SYNTH_AIM := 0.93
LEAK_PRICE :=

# Floorplan
UTILIZATION := 58
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M5
FLOORPLAN_TCL := flow/txeq_tile/floorplan.tcl
PINS_TCL := flow/txeq_tile/pins.tcl
PDN_TCL := flow/txeq_tile/pdn.tcl
TAPS_TCL := flow/txeq_tile/taps.tcl

# Placement
SCAN_CHAINS := 8
PRE_PLACE_TCL := flow/txeq_tile/columns.tcl
POST_PLACE_TCL :=
PLACE_DENSITY := 0.68

# ECO
# Adders on port paths are split where the timing views would read them short (flow/common/adder_split.tcl).
ADDER_SPLIT := 1
