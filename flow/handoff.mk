# Hand-off to the level above and to test

.PHONY: handoff handoff-check handoff-views abstract-check abstract-check-bad model-check model-check-bad \
  scan-description scan-description-bad gds-check gds-check-bad drc-draws

HANDOFF_LEVELS := txeq_tile txeq
HANDOFF_CHECK_LEVELS := txeq_tile txeq txeq_eco1 txeq_tile_g34 txeq_g34
HANDOFF_DIR ?= build/handoff
HANDOFF_MANIFEST ?= doc/handoff_manifest.txt
HANDOFF_BUILD ?= build
# Release 1.2: release 1.1's tile with the top after ECO 1
HANDOFF_ECO1_DIR ?= build/handoff_eco1
HANDOFF_ECO1_MANIFEST ?= doc/handoff_manifest_eco1.txt
# Release 1.3: the 34 Gbps grade's tile and top
HANDOFF_G34_DIR ?= build/handoff_g34
HANDOFF_G34_MANIFEST ?= doc/handoff_manifest_g34.txt
VIEW_DIR = $(BUILD)/views
HANDOFF_PLANTED = $(BUILD)/planted

# Parasitics of a level without a SPEF of its own
# The top's extraction refuses a layout with shorts, so its views and checks read sign-off's.
HANDOFF_PARASITICS_txeq ?= build/signoff/txeq/parasitics
level_parasitics = $(if $(wildcard $(BUILD)/$(VIEW_STAGE).spef),$(BUILD)/$(VIEW_STAGE).spef,$(HANDOFF_PARASITICS_$(LEVEL)))
corner_parasitics = $(if $(wildcard $(BUILD)/$(VIEW_STAGE).spef),$(BUILD)/$(VIEW_STAGE).spef,$(HANDOFF_PARASITICS_$(LEVEL))/$(1).spef)

# Views of the top
# The top is an L with hardened tiles, and the flow's views serve it badly. Their abstract would
# obstruct the notch, and their models would read the tiles' slow view at every corner. These
# models take the tiles flat, each corner in a session of its own, from constraints without drivers.
ifeq ($(FLAT_TILE_BUILD),)
handoff-views: views
else
handoff-views: $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/views/view.sdc
	$(foreach corner,$(VIEW_CORNERS),$(MAKE) --no-print-directory model-view-$(corner) &&) true
	$(call timed,abstract,VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=$(VIEW_STAGE) $(call run_layout,abstract,flow/handoff/abstract.tcl))
endif

model-view-%:
	$(call timed,model_view_$*,VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/view.sdc \
	  VIEW_STAGE=$(VIEW_STAGE) VIEW_PARASITICS=$(level_parasitics) VIEW_NETLIST=$(BUILD)/$(VIEW_STAGE).v \
	  VIEW_BLOCK=$(BLACKBOXES) VIEW_BLOCK_NETLISTS=$(FLAT_TILE_BUILD)/final.v \
	  VIEW_BLOCK_SPEF=$(FLAT_TILE_BUILD)/final.spef LIB_FILES="$(call corner_libs,$*)" \
	  FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" MACRO_LIBS="$(patsubst %_$(CORNER).lib,%_$*.lib,$(MACRO_LIBS))" \
	  $(call run_layout,model_view_$*,flow/handoff/timing_model.tcl))

# Abstract check
# Planted fault: the clock pin moved 1 um into the obstructions. It must fail.
ABSTRACT_LAYERS = $(addprefix M,$(shell seq 1 $(MAX_ROUTING_LAYER:M%=%)))
ABSTRACT_SUPPLY_LAYERS_txeq_tile := M5 M2 M1
ABSTRACT_SUPPLY_LAYERS_txeq_tile_g34 := $(ABSTRACT_SUPPLY_LAYERS_txeq_tile)
ABSTRACT_SUPPLY_LAYERS_txeq := M7
check_abstract = python3 flow/handoff/abstract_check.py $(1) $(BUILD)/$(VIEW_STAGE).def --macro $(DESIGN_TOP) \
  --layers $(ABSTRACT_LAYERS) --supply-layers $(ABSTRACT_SUPPLY_LAYERS_$(LEVEL))

abstract-check:
	$(call check_abstract,$(VIEW_DIR)/$(DESIGN_TOP).lef)

abstract-check-bad:
	@mkdir -p $(HANDOFF_PLANTED)
	$(call check_abstract,$(VIEW_DIR)/$(DESIGN_TOP).lef) --plant $(HANDOFF_PLANTED)/$(DESIGN_TOP).lef
	$(call check_abstract,$(HANDOFF_PLANTED)/$(DESIGN_TOP).lef)

# Timing models against flat timing
# Port by port, each corner in a session of its own: setup and hold of the inputs, clock to output
# of the outputs, from the netlists with their parasitics and from the model alone, both in
# OpenSTA, both against the ideal clock edge under the view's constraints.
MODEL_CHECK_DIR = $(BUILD)/model_check
MODEL_CHECK_CORNERS ?= $(VIEW_CORNERS)
MODEL_CHECK_NETLISTS = $(BUILD)/$(VIEW_STAGE).v $(if $(FLAT_TILE_BUILD),$(FLAT_TILE_BUILD)/final.v)
MODEL_CHECK_PARASITICS = $(wildcard $(BUILD)/$(VIEW_STAGE).spef $(if $(HANDOFF_PARASITICS_$(LEVEL)),$(HANDOFF_PARASITICS_$(LEVEL))/*.spef)) \
  $(if $(FLAT_TILE_BUILD),$(FLAT_TILE_BUILD)/final.spef)

# $(1) is the side (flat or model), $(2) the corner, $(3) the table, $(4) the Liberty files, $(5) the
# netlists and $(6) the module to link
port_timing = @echo "port timing, $(1) at $(2): $(3)"; CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3) CHECK_LIBS="$(4)" CHECK_NETLISTS="$(5)" \
  CHECK_TOP=$(6) CHECK_CLOCK=clk CHECK_SDC=$(MODEL_CHECK_DIR)/check.sdc CHECK_SPEF=$(call corner_parasitics,$(2)) \
  CHECK_BLOCK=$(if $(FLAT_TILE_BUILD),$(BLACKBOXES)) CHECK_BLOCK_SPEF=$(FLAT_TILE_BUILD)/final.spef \
  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff/model_check.tcl > $(3:.txt=.log) 2>&1 || \
  { tail -20 $(3:.txt=.log); exit 1; }

$(MODEL_CHECK_DIR)/check.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_input_delay -e set_output_delay -e at_mean_arrival $< > $@

$(MODEL_CHECK_DIR)/wrapper.v: $(BUILD)/$(VIEW_STAGE).v flow/handoff/model_check.py
	@mkdir -p $(@D)
	python3 flow/handoff/model_check.py wrapper $< $(DESIGN_TOP) -o $@

$(MODEL_CHECK_DIR)/flat_%.txt: $(MODEL_CHECK_NETLISTS) $(MODEL_CHECK_PARASITICS) $(MODEL_CHECK_DIR)/check.sdc \
  flow/handoff/model_check.tcl
	$(call port_timing,flat,$*,$@,$(call corner_libs,$*) $(FLAT_MACRO_LIBS),$(MODEL_CHECK_NETLISTS),$(DESIGN_TOP))

$(MODEL_CHECK_DIR)/model_%.txt: $(VIEW_DIR)/$(DESIGN_TOP)_%.lib $(MODEL_CHECK_DIR)/wrapper.v \
  $(MODEL_CHECK_DIR)/check.sdc flow/handoff/model_check.tcl
	$(call port_timing,model,$*,$@,$<,$(MODEL_CHECK_DIR)/wrapper.v,$(DESIGN_TOP)_model)

model-check: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).txt $(MODEL_CHECK_DIR)/model_$(corner).txt)
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  python3 flow/handoff/model_check.py compare $(MODEL_CHECK_DIR)/flat_$$corner.txt \
	    $(MODEL_CHECK_DIR)/model_$$corner.txt --level $(LEVEL) -o $(MODEL_CHECK_DIR)/compare_$$corner.txt || status=1; \
	done; exit $$status

# Planted fault: the model's first setup arc shifted by MODEL_PLANT_SHIFT (tests/cases/planted.mk) at
# the slow corner. It must fail.
model-check-bad: $(MODEL_CHECK_DIR)/flat_SS.txt $(MODEL_CHECK_DIR)/wrapper.v $(MODEL_CHECK_DIR)/check.sdc
	@mkdir -p $(HANDOFF_PLANTED)
	python3 flow/handoff/model_check.py plant $(VIEW_DIR)/$(DESIGN_TOP)_SS.lib --timing-type setup_rising \
	  --shift $(MODEL_PLANT_SHIFT) -o $(HANDOFF_PLANTED)/$(DESIGN_TOP)_SS.lib
	$(call port_timing,model,SS,$(HANDOFF_PLANTED)/model_SS.txt,$(HANDOFF_PLANTED)/$(DESIGN_TOP)_SS.lib,$(MODEL_CHECK_DIR)/wrapper.v,$(DESIGN_TOP)_model)
	python3 flow/handoff/model_check.py compare $(MODEL_CHECK_DIR)/flat_SS.txt $(HANDOFF_PLANTED)/model_SS.txt \
	  --level "$(LEVEL) planted"

# Probe of the timing-model writer (runs/model_writer_probe_1.rst): a small netlist with two clock
# leaves of known latency, adders and a gate with one signal on three inputs; the graph's setup
# and hold figure of each input against the model's, with the layout tool's default settings and
# with those of the views' writing session.
PROBE_DIR = $(BUILD)/writer_probe
.PHONY: writer-probe
writer-probe:
	@for hook in 0 1; do mkdir -p $(PROBE_DIR)/hook_$$hook; \
	  $(MAKE) --no-print-directory writer-probe-run PROBE_HOOK=$$hook || exit 1; \
	  echo "writer probe, views' settings $$([ $$hook = 1 ] && echo on || echo off):"; \
	  python3 flow/handoff/writer_probe/probe.py $(PROBE_DIR)/hook_$$hook | tee $(PROBE_DIR)/hook_$$hook/table.txt || exit 1; \
	done

writer-probe-run:
	$(call timed,writer_probe_$(PROBE_HOOK),PROBE_DIR=$(PROBE_DIR)/hook_$(PROBE_HOOK) PROBE_HOOK=$(PROBE_HOOK) \
	  LIB_FILES="$(call corner_libs,SS)" $(call run_layout,writer_probe_$(PROBE_HOOK),flow/handoff/writer_probe/probe.tcl))

# Scan description
# Checked against the trace that the scan shift simulation judged, which must be of this netlist,
# and in shift order against the simulation's tracer.
SCAN_DESCRIPTION = $(VIEW_DIR)/$(DESIGN_TOP).scan.txt
describe_scan = python3 flow/handoff/scan_description.py write $(1) $(addprefix --block ,$(SCAN_BLOCKS)) \
  --models $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) -o $(2)
check_scan = @test $(SCAN_DIR)/chains.txt -nt $(SCAN_NETLIST) || \
  { echo "$(SCAN_DIR)/chains.txt is missing or older than $(SCAN_NETLIST): run make LEVEL=$(LEVEL) scan-sim"; exit 1; }; \
  python3 flow/handoff/scan_description.py check $(1) $(SCAN_DIR)/chains.txt --netlist $(SCAN_NETLIST) \
    $(addprefix --block ,$(SCAN_BLOCKS)) --models $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)

$(SCAN_DESCRIPTION): $(SCAN_NETLIST) $(SCAN_BLOCKS) flow/handoff/scan_description.py tests/scan/chains.py
	@mkdir -p $(@D)
	$(call describe_scan,$(SCAN_NETLIST),$@)

scan-description: $(SCAN_DESCRIPTION)
	$(call check_scan,$(SCAN_DESCRIPTION))

# Planted fault: the first two flops of chain 2 swapped in the description. It must fail.
scan-description-bad: $(SCAN_DESCRIPTION)
	@mkdir -p $(HANDOFF_PLANTED)
	python3 flow/handoff/scan_description.py plant $(SCAN_DESCRIPTION) --chain $(SCAN_BREAK_CHAIN) \
	  -o $(HANDOFF_PLANTED)/$(DESIGN_TOP).scan.txt
	$(call check_scan,$(HANDOFF_PLANTED)/$(DESIGN_TOP).scan.txt)

# The tiles in the top's GDS
# Planted fault: a tile GDS without its own shapes on its fullest layer. It must fail.
HANDOFF_BLOCK_COUNT_txeq := 8
check_gds = $(PYTHON_EXE) flow/handoff/gds_check.py $(BUILD)/$(VIEW_STAGE).gds $(1) --block $(BLACKBOXES) \
  --instances $(HANDOFF_BLOCK_COUNT_$(LEVEL))

gds-check:
	$(if $(FLAT_TILE_BUILD),$(call check_gds,$(FLAT_TILE_BUILD)/final.gds),@echo "$(LEVEL) holds no hardened block")

gds-check-bad:
	@test -n "$(FLAT_TILE_BUILD)" || { echo "$(LEVEL) holds no hardened block"; exit 1; }
	@mkdir -p $(HANDOFF_PLANTED)
	$(call check_gds,$(FLAT_TILE_BUILD)/final.gds) --plant $(HANDOFF_PLANTED)/$(BLACKBOXES).gds
	$(call check_gds,$(HANDOFF_PLANTED)/$(BLACKBOXES).gds)

# Every check of both levels. Each runs, and any failure fails the target.
handoff-check:
	@status=0; for level in $(HANDOFF_CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level abstract-check || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level model-check || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level scan-description || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level gds-check || status=1; \
	done; exit $$status

# Package
# The GDS (the top's with the tiles merged), abstracts, timing models, routed netlists and scan
# descriptions of both levels, and a manifest of their SHA-256 sums with the commit: one package
# for each of releases 1.1, 1.2 and 1.3 (the 34 Gbps grade).
handoff:
	python3 flow/handoff/package.py --build $(HANDOFF_BUILD) --levels $(HANDOFF_LEVELS) --corners $(VIEW_CORNERS) \
	  --output $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST) --target handoff
	python3 flow/handoff/package.py --build $(HANDOFF_BUILD) --levels txeq_tile txeq_eco1 --corners $(VIEW_CORNERS) \
	  --design txeq_eco1=txeq --stage txeq_eco1=eco1 --output $(HANDOFF_ECO1_DIR) \
	  --manifest $(HANDOFF_ECO1_MANIFEST) --target handoff
	python3 flow/handoff/package.py --build $(HANDOFF_BUILD) --levels txeq_tile_g34 txeq_g34 --corners $(VIEW_CORNERS) \
	  --design txeq_tile_g34=txeq_tile txeq_g34=txeq --constraints txeq_tile_g34=txeq_tile_g34 txeq_g34=txeq_g34 \
	  --output $(HANDOFF_G34_DIR) --manifest $(HANDOFF_G34_MANIFEST) --target handoff

# Further draws of sign-off's DRC windows on the routed layout, each seed in a folder of its own.
# The seeds run one after another: each draw's deck already runs its windows side by side.
DRC_SEEDS ?= 2 3
DRC_DRAWS = $(BUILD)/drc_draws
drc-draws: $(BUILD)/$(VIEW_STAGE).gds
	@mkdir -p $(DRC_DRAWS)
	$(foreach seed,$(DRC_SEEDS),signoff run signoff/$(LEVEL).toml --only drc --seed $(seed) \
	  --out $(DRC_DRAWS)/seed_$(seed) > $(DRC_DRAWS)/seed_$(seed).log 2>&1 || \
	  { tail -20 $(DRC_DRAWS)/seed_$(seed).log; exit 1; };)
