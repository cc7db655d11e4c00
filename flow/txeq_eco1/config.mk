# txeq_eco1: ECO 1 on the routed top of release 1.1, with the tile of release 1.1

include flow/txeq/config.mk

# The released top, as make rebuilds it, is the start of the ECO
ECO_BASE := build/txeq

# Sources: a copy of rtl/, models/ and tb/ with the patches of eco/ applied
ECO_SOURCE := $(BUILD)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# The ECO's database, netlist, parasitics and GDS are eco1.*, and the views are written from them.
VIEW_STAGE := eco1
FLAT_NETLIST := $(BUILD)/eco1.v
FLAT_PARASITICS := $(BUILD)/eco1.spef

# Scan and reset checks of the patched design
SCAN_BLOCKS_txeq_eco1 := build/txeq_tile/final.v
HANDOFF_BLOCK_COUNT_txeq_eco1 := 8
ABSTRACT_SUPPLY_LAYERS_txeq_eco1 := M7
SRAM_MODELS := $(ECO_SOURCE)/models/fakeram_256x128.sv $(ECO_SOURCE)/models/fakeregfile_128x64.sv
RESET_DIR := $(BUILD)/reset_sim
RESET_RTL := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
