# Settings of the planted faults that the own checks must fail on. Read by tests/tests.mk and
# flow/handoff.mk; the cases that CI runs are listed in planted_faults.tsv.

# Scan shift simulation and scan description: the chain whose middle flop loses its scan input
SCAN_BREAK_CHAIN ?= 2

# Reset simulation: the RTL line whose removal leaves a register without its reset
# (rtl/txeq_axi.sv must hold it exactly once)
RESET_PLANT_LINE := tests/cases/reset_plant.txt

# Model check: the shift in ps of the first setup arc of the slow-corner timing model
MODEL_PLANT_SHIFT ?= -50
