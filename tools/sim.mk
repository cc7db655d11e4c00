# Simulator command lines of the scan shift and reset checks (poppy)

SIM_BUILD_THREADS ?= $(THREADS)

# Gate level: $(1) is the work folder, $(2) the netlists and macro models
run_scan_sim = poppy sim -nospecify --threads $(THREADS) --build-threads $(SIM_BUILD_THREADS) \
  --top scan_tb -DSCAN_TOP=$(DESIGN_TOP) -GCHAINS=$$(cat $(1)/chains.txt.count) \
  tests/scan/scan_tb.sv $(1)/cells.v $(2) > $(1)/sim.log 2>&1

# RTL in four states: $(1) is the log, $(2) the sources
run_reset_sim = poppy sim -nospecify --threads $(THREADS) --build-threads $(SIM_BUILD_THREADS) \
  --seed $(RESET_SEED) --top reset_tb $(2) tests/reset/reset_tb.sv > $(1) 2>&1
