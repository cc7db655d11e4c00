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
