# txeq_g34: the top of the 34 Gbps grade at 882 ps
# Release 1.2's function (rtl/ with ECO 1's patch), synthesized whole at the grade's period, on the
# grade's tile and on the same outline, pins, macro placement, grid and scripts as the 32 Gbps
# grade's top (its settings below are read first); the grade's own constraints and settings follow.

BASE_CONFIG := flow/txeq/config.mk
include $(BASE_CONFIG)
LEVEL_CHECK := flow/checks/txeq.tcl

SDC_FUNC := constraints/txeq_g34.func.sdc
SDC_SHIFT := constraints/txeq_g34.shift.sdc

# Sources: a copy of rtl/, models/ and tb/ with the patches of eco/ applied
ECO_SOURCE := $(BUILD)/source
ECO_PATCHES := eco/rtl.patch eco/bench.patch
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# The grade's tile
TILE_VIEWS := build/txeq_tile_g34/views
MACRO_LEFS := $(TILE_VIEWS)/txeq_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(TILE_VIEWS)/txeq_tile_$(CORNER).lib $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_GDS := build/txeq_tile_g34/final.gds
FLAT_TILE_BUILD := build/txeq_tile_g34

# Floorplan: the base grade's outline, with its band of 136.512 um, and release 1.2's pins
BAND_WIDTH := 136.512
PINS_LEF := views/eco1/txeq.lef

# Scan, reset and hand-off checks of the patched design on the grade's tile
SCAN_BLOCKS_txeq_g34 := build/txeq_tile_g34/final.v
HANDOFF_BLOCK_COUNT_txeq_g34 := 8
ABSTRACT_SUPPLY_LAYERS_txeq_g34 := M7
SRAM_MODELS := $(ECO_SOURCE)/models/fakeram_256x128.sv $(ECO_SOURCE)/models/fakeregfile_128x64.sv
RESET_DIR := $(BUILD)/reset_sim
RESET_RTL := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Placement: the feed's repeaters are BUFx8 rather than BUFx6f. The first routed tops of the grade
# read 343 and 319.4 ps of slew at sign-off's SS on a repeater's input, against 320 ps; upsizing
# the driver in the ECO stage reroutes its net through the full layout, and the detour read 335 ps.
export FEED_REPEATER := BUFx8_ASAP7_75t_R

# ECO: the feed's held nets are judged against 300 ps of slew rather than the library's 320 ps, and
# setup is repaired to 20 ps on the extracted layout. With the BUFx8 repeaters the flow's final report
# read +0.5 ps on step_pin[3] to row_q[20], since its repair runs only on a negative slack.
HELD_SLEW_LIMIT := 300
ECO_SETUP_MARGIN := 20
