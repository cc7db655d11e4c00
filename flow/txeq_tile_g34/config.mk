# txeq_tile_g34: the tile of the 34 Gbps grade at 882 ps
# The same RTL, outline, pins, columns, grid and scripts as the 32 Gbps grade's tile (its settings
# below are read first); the grade's own constraints and settings follow them.

BASE_CONFIG := flow/txeq_tile/config.mk
include $(BASE_CONFIG)
LEVEL_CHECK := flow/checks/txeq_tile.tcl

SDC_FUNC := constraints/txeq_tile_g34.func.sdc
SDC_SHIFT := constraints/txeq_tile_g34.shift.sdc

# Floorplan: the base grade's outline, 393 rows (52.92 x 106.65 um)
FLOORPLAN_ROWS := 393

# ECO: adders on port paths are judged at each corner whose view is written and that the stage
# loads. At 882 ps the first views read nbr_east_in[39] 6.8 ps short at FF, through an adder that
# the slow corner's worst path does not use.
# Judged so, eleven port figures at FF still differ by 2 to 2.7 ps once no worst path runs through
# an adder's CON to SN: the disabled arcs change the slews that follow them. Within the 5 ps that
# the model check allows, they are left, with a margin of 3 ps.
export ADDER_SPLIT_SCENES := SS FF
export ADDER_SPLIT_MARGIN := 3.0
