# Scan shift through the routed netlist and the four-state reset check of the RTL

include tools/sim.mk
include tests/cases/planted.mk

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS ?= models/fakeram_256x128.sv models/fakeregfile_128x64.sv

# Scan shift
# The top reads the tile's routed netlist for each of its eight tiles.
SCAN_DIR = $(BUILD)/scan_sim
SCAN_NETLIST = $(BUILD)/$(VIEW_STAGE).v
SCAN_BLOCKS_txeq := build/txeq_tile/final.v
SCAN_BLOCKS = $(SCAN_BLOCKS_$(LEVEL))

# $(1) is the netlist, $(2) the work folder
define scan_flush
	@mkdir -p $(2)
	python3 tests/scan/cells.py $(CELL_MODEL_DIR) $(1) $(SCAN_BLOCKS) -o $(2)/cells.v
	python3 tests/scan/chains.py trace $(1) $(addprefix --block ,$(SCAN_BLOCKS)) \
	  --models $(2)/cells.v $(SRAM_MODELS) -o $(2)/chains.txt
	start=$$(date +%s); $(call run_scan_sim,$(2),$(SRAM_MODELS) $(SCAN_BLOCKS) $(1)) || \
	  { tail -20 $(2)/sim.log; exit 1; }; echo "simulation: $$(( $$(date +%s) - start )) s"
	python3 tests/scan/chains.py report $(2)/chains.txt $(2)/sim.log
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_BLOCKS)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_DIR))

# Planted fault: the SI pin of the middle flop of one chain moved onto its own D net. It must fail.
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_BLOCKS)
	@mkdir -p $(SCAN_DIR)/planted
	python3 tests/scan/chains.py break $(SCAN_NETLIST) $(addprefix --block ,$(SCAN_BLOCKS)) \
	  --models $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(SRAM_MODELS) \
	  --chain $(SCAN_BREAK_CHAIN) -o $(SCAN_DIR)/planted/final.v
	$(call scan_flush,$(SCAN_DIR)/planted/final.v,$(SCAN_DIR)/planted)

# Four-state reset check of the top
RESET_DIR ?= build/txeq/reset_sim
RESET_SEED ?= 1
RESET_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_SOURCES = $(SRAM_MODELS) $(RESET_DIR)/cells.v

$(RESET_DIR)/cells.v: rtl/txeq_clock_gate.sv tests/scan/cells.py
	@mkdir -p $(RESET_DIR)
	python3 tests/scan/cells.py $(CELL_MODEL_DIR) $< -o $@

reset-sim: $(RESET_DIR)/cells.v
	$(call run_reset_sim,$(RESET_DIR)/sim.log,$(RESET_RTL) $(RESET_SOURCES)); \
	  status=$$?; cat $(RESET_DIR)/sim.log; exit $$status

# Planted fault: the AXI handshake state core_wait without its reset (the line in
# tests/cases/reset_plant.txt taken out). It must fail.
reset-sim-bad: $(RESET_DIR)/cells.v $(RESET_PLANT_LINE)
	@mkdir -p $(RESET_DIR)/planted
	test "$$(grep -c -F -f $(RESET_PLANT_LINE) rtl/txeq_axi.sv)" = 1
	grep -v -F -f $(RESET_PLANT_LINE) rtl/txeq_axi.sv > $(RESET_DIR)/planted/txeq_axi.sv
	$(call run_reset_sim,$(RESET_DIR)/planted/sim.log,$(subst rtl/txeq_axi.sv,$(RESET_DIR)/planted/txeq_axi.sv,$(RESET_RTL)) $(RESET_SOURCES)); \
	  status=$$?; cat $(RESET_DIR)/planted/sim.log; exit $$status
