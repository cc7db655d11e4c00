# BUCKIE-TXEQ implementation flow. One level at a time: make LEVEL=txeq_tile place

LEVEL ?= txeq_tile
THREADS ?= 4
CORNER ?= SS

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_FLAVOURS ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
SC_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIB_FILES = $(call corner_libs,$(CORNER))

# DFFHQx4 and the other flops without a scan twin are barred, so that every flop can be swapped.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# Level settings, then the tool commands
MACRO_LEFS :=
MACRO_LIBS :=
SCAN_CHAINS := 0
TAPS_TCL :=
PRE_PLACE_TCL :=
POST_PLACE_TCL :=
REGISTER_TREE_MACROS :=
CLOCK_TRUNK_TCL :=
CLOCK_LAYERS :=
HOLD_CELLS :=
HOLD_ROUNDS := 1
ECO_REPAIRS := design setup hold
HELD_SLEW_LIMIT :=
ECO_SETUP_MARGIN :=
ADDER_SPLIT := 0
PLANT_TCL := flow/checks/plant_moved_register.tcl
# A grade's level includes its base level's settings (BASE_CONFIG) and keeps its checks (LEVEL_CHECK)
# and its outline: the tile's rows (FLOORPLAN_ROWS) and the top's band width (BAND_WIDTH) are then
# given rather than drawn from the cell area, and the top's pins are those of an abstract (PINS_LEF).
BASE_CONFIG :=
FLOORPLAN_ROWS :=
BAND_WIDTH :=
PINS_LEF :=
SIGNOFF_ARGS ?=
include flow/$(LEVEL)/config.mk
LEVEL_CHECK ?= flow/checks/$(LEVEL).tcl
include tools/flow.mk
.DEFAULT_GOAL := finish

export LEVEL THREADS CORNER BUILD REPORTS PLATFORM_DIR TECH_LEF SC_LEFS LIB_FILES DONT_USE_CELLS
export HELD_SLEW_LIMIT ECO_SETUP_MARGIN ADDER_SPLIT DESIGN_TOP MACRO_LEFS MACRO_LIBS REGISTER_TREE_MACROS CLOCK_TRUNK_TCL CLOCK_LAYERS HOLD_CELLS HOLD_ROUNDS ECO_REPAIRS SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export FLOORPLAN_ROWS BAND_WIDTH PINS_LEF FLOORPLAN_TCL TAPS_TCL PINS_TCL PDN_TCL PRE_PLACE_TCL POST_PLACE_TCL PLACE_DENSITY UTILIZATION
export FLOW_SDC := $(BUILD)/flow.sdc

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on a change of
# content and never on a mere change of date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage timer
timed = @mkdir -p $(LOGS) $(REPORTS); start=$$(date +%s); $(2) || exit 1; \
  echo $$(( $$(date +%s) - start )) > $(LOGS)/$(1).seconds

MAKE_FILES := Makefile tools/flow.mk flow/$(LEVEL)/config.mk $(BASE_CONFIG)
# A level's macros (the tile's views at the top) count by content at every stage.
COMMON := flow/common/setup.tcl $(MAKE_FILES) $(MACRO_LEFS) $(MACRO_LIBS)

.PHONY: all synth floorplan place cts route eco finish ci signoff early check check-bad check-constrained check-constrained-bad views picture flat-timing flat-timing-bad stage-timing clean-level FORCE
all: finish
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb

# Constraints for the layout steps
# The functional constraints as signed off. Shift paths get their hold repair from the shift scenes
# that the stages from the clock tree on load, and scan_en its buffer tree from repair_design.
$(FLOW_SDC): $(SDC_FUNC) Makefile
	@mkdir -p $(BUILD)
	cp $< $@

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(MAKE_FILES) $(MACRO_LEFS) $(MACRO_LIBS),$(DESIGN_TOP) $(LIB_FILES) $(DONT_USE_CELLS) $(BLACKBOXES) $(SYNTH_EFFORT) $(SYNTH_AIM) $(LEAK_PRICE))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	$(call timed,synth,$(run_synthesis))

# Floorplan, scan swap, pins, taps and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(FLOW_SDC) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
  $(FLOORPLAN_TCL) $(TAPS_TCL) $(PINS_TCL) $(PINS_LEF) $(PDN_TCL) $(COMMON)
$(STAMPS)/floorplan.sha: $(BUILD)/synth.v $(FLOW_SDC) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(UTILIZATION) $(LIB_FILES))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call timed,floorplan,$(call run_layout,floorplan,flow/common/floorplan.tcl))

# Placement: fixed registers, global placement, scan stitch, repair and legalisation
PLACE_INPUTS := $(BUILD)/floorplan.odb $(FLOW_SDC) flow/common/place.tcl flow/common/scan_stitch.tcl \
  flow/common/report.tcl $(PRE_PLACE_TCL) $(POST_PLACE_TCL) $(COMMON)
$(STAMPS)/place.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(SCAN_CHAINS))

$(BUILD)/place.odb: $(STAMPS)/place.sha
	$(call timed,place,$(call run_layout,place,flow/common/place.tcl))

# Clock tree
# From the tree on, every stage repairs and reports the slow and the fast corner in both modes.
FAST_LIB_FILES := $(call corner_libs,FF)
FAST_MACRO_LIBS := $(patsubst %_$(CORNER).lib,%_FF.lib,$(MACRO_LIBS))
export FAST_LIB_FILES FAST_MACRO_LIBS SDC_SHIFT
CORNER_INPUTS := $(SDC_SHIFT) flow/common/corners.tcl flow/common/report.tcl $(COMMON)
CTS_INPUTS := $(BUILD)/place.odb $(FLOW_SDC) flow/common/cts.tcl $(CLOCK_TRUNK_TCL) $(CLOCK_LAYERS_HOOK) $(FAST_MACRO_LIBS) $(CORNER_INPUTS)
$(STAMPS)/cts.sha: $(BUILD)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(LIB_FILES) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(REGISTER_TREE_MACROS) $(CLOCK_LAYERS) $(HOLD_CELLS))

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call timed,cts,$(call run_layout,cts,flow/common/cts.tcl))

# Routing
ROUTE_INPUTS := $(BUILD)/cts.odb $(FLOW_SDC) flow/common/route.tcl $(CORNER_INPUTS)
$(STAMPS)/route.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LIB_FILES) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(HOLD_CELLS) $(HOLD_ROUNDS) $(THREADS))

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(call timed,route,$(call run_layout,route,flow/common/route.tcl))

# ECO on the routed database: repair on extracted wires where the extraction allows, then an
# incremental route of what changed. The database is removed first, so that a run which ends
# without saving one cannot pass on an old one.
ECO_INPUTS := $(BUILD)/route.odb $(FLOW_SDC) flow/common/eco.tcl flow/common/adder_split.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(CORNER_INPUTS)
$(STAMPS)/eco.sha: $(BUILD)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(LIB_FILES) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(HOLD_CELLS) $(ECO_REPAIRS) $(HELD_SLEW_LIMIT) $(ECO_SETUP_MARGIN) $(ADDER_SPLIT) $(THREADS))

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	rm -f $@
	$(call timed,eco,$(call run_layout,eco,flow/common/eco.tcl))
	@test -s $@ || { echo "eco: no $@ written"; exit 1; }

# Final database, extracted timing and GDS
# The GDS merges the routed DEF with the cells' own layouts, and the macros' where a level has them.
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(MACRO_GDS)
FINISH_INPUTS := $(BUILD)/eco.odb $(FLOW_SDC) flow/common/finish.tcl flow/common/gds.py $(MACRO_GDS) $(CORNER_INPUTS)
$(STAMPS)/finish.sha: $(BUILD)/eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS),$(LIB_FILES) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(CELL_GDS))

$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call timed,finish,$(call run_layout,finish,flow/common/finish.tcl))
	CELL_GDS="$(CELL_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" $(PYTHON_EXE) flow/common/gds.py $(BUILD)/final.def $(BUILD)/final.gds \
	  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	$(if $(wildcard $(LEVEL_CHECK)),$(call run_layout_check,$(LEVEL_CHECK),$(BUILD)/final.odb) \
	  > $(REPORTS)/final_check.txt || { cat $(REPORTS)/final_check.txt; exit 1; })

$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# Views for the level above
# The timing view is written from constraints without set_driving_cell, and one corner a session.
VIEW_STAGE ?= final
VIEW_CORNERS ?= SS TT FF
$(BUILD)/views/view.sdc: $(FLOW_SDC)
	@mkdir -p $(BUILD)/views
	grep -v 'set_driving_cell' $< > $@

views: $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/views/view.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  $(MAKE) --no-print-directory view-$(corner) VIEW_CORNER=$(corner) &&) true

view-%:
	$(call timed,view_$*,VIEW_SDC=$(BUILD)/views/view.sdc VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*)" $(call run_layout,view_$*,flow/common/views.tcl))

# Layout picture
picture: $(BUILD)/$(VIEW_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $(BUILD))/$(VIEW_STAGE).png \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOGS)/picture.log 2>&1 || \
	  { tail -20 $(LOGS)/picture.log; exit 1; }

# Review pictures: placement with fences, congestion, drop of each rail, DRC markers and clock nets
.PHONY: pictures
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
pictures: $(BUILD)/place.def $(BUILD)/$(VIEW_STAGE).def
	@mkdir -p $(LOGS) $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(VIEW_STAGE).def CONGESTION_CSV=$(REPORTS)/congestion_map.csv \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/common/congestion.tcl \
	  > $(LOGS)/congestion_map.log 2>&1 || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) flow/common/pictures.py --level $(LEVEL) --build $(BUILD) --signoff $(SIGNOFF_DIR) \
	  --stage $(VIEW_STAGE) --congestion-map $(REPORTS)/congestion_map.csv --out $(BUILD)/pictures \
	  > $(LOGS)/pictures.log 2>&1 || { tail -20 $(LOGS)/pictures.log; exit 1; }

# Checks
early: $(BUILD)/place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def

check: $(BUILD)/place.odb
	$(call run_layout_check,$(LEVEL_CHECK),$(BUILD)/floorplan.odb)
	$(call run_layout_check,$(LEVEL_CHECK),$(BUILD)/global_place.odb)
	$(call run_layout_check,$(LEVEL_CHECK),$(BUILD)/place.odb)

# Own checks on planted faults: each must fail. A register moved off its place (four columns off in
# the tile, into the notch at the top), and the constraints without the input delays of the symbol
# ports.
PLANT_DIR = $(BUILD)/planted
check-bad: $(BUILD)/place.odb
	@mkdir -p $(PLANT_DIR)
	CHECK_DB=$(BUILD)/place.odb PLANT_DB=$(PLANT_DIR)/moved.odb $(call run_layout,plant_moved,$(PLANT_TCL))
	$(call run_layout_check,$(LEVEL_CHECK),$(PLANT_DIR)/moved.odb)

# More planted faults: cells swapped to SLVT, every cell doubled, and chain 0 cut at its first flop
check-bad-%: $(BUILD)/place.odb
	@mkdir -p $(PLANT_DIR)
	CHECK_DB=$(BUILD)/place.odb PLANT_DB=$(PLANT_DIR)/$*.odb PLANT_KIND=$* \
	  $(call run_layout,plant_$*,flow/checks/plant_cells.tcl)
	$(call run_layout_check,$(LEVEL_CHECK),$(PLANT_DIR)/$*.odb)

# Flat timing of a level with hardened blocks, each corner and mode in a session of its own
FLAT_RUNS ?= SS_func SS_shift FF_func FF_shift
FLAT_NETLIST ?= $(BUILD)/final.v
FLAT_PARASITICS ?= $(BUILD)/final.spef
flat-timing: $(BUILD)/$(VIEW_STAGE).odb
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-$$run || status=1; done; exit $$status

# Planted fault: tile 3 clocked 200 ps late, which F3 to T1 hold at the fast corner must catch
flat-timing-bad: $(BUILD)/$(VIEW_STAGE).odb
	$(MAKE) --no-print-directory flat-FF_func FLAT_PLANT=late_tile

flat-%:
	$(call timed,flat_$*,FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(call corner_libs,$(word 1,$(subst _, ,$*)))" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	  FLAT_TILE_BUILD=$(FLAT_TILE_BUILD) FLAT_NETLIST=$(FLAT_NETLIST) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_PLANT="$(FLAT_PLANT)" $(call run_layout,flat_$*,flow/checks/flat_timing.tcl))

# Timing of a saved stage as it stands at one corner, for instance the placement at FF
TIMING_STAGE ?= place
TIMING_CORNER ?= SS
stage-timing: $(BUILD)/$(TIMING_STAGE).odb
	$(call timed,timing_$(TIMING_STAGE)_$(TIMING_CORNER),TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$(TIMING_CORNER) \
	  LIB_FILES="$(call corner_libs,$(TIMING_CORNER))" MACRO_LIBS="$(patsubst %_$(CORNER).lib,%_$(TIMING_CORNER).lib,$(MACRO_LIBS))" \
	  $(call run_layout,timing_$(TIMING_STAGE)_$(TIMING_CORNER),flow/checks/stage_timing.tcl))
	@cat $(REPORTS)/$(TIMING_STAGE)_$(TIMING_CORNER).summary.txt

check-constrained: $(BUILD)/place.odb $(FLOW_SDC)
	CHECK_SDC=$(FLOW_SDC) $(call run_layout_check,flow/checks/constrained.tcl,$(BUILD)/place.odb)

check-constrained-bad: $(BUILD)/place.odb $(FLOW_SDC)
	@mkdir -p $(PLANT_DIR)
	grep -v 'north_inputs$$' $(FLOW_SDC) > $(PLANT_DIR)/unconstrained.sdc
	CHECK_SDC=$(PLANT_DIR)/unconstrained.sdc $(call run_layout_check,flow/checks/constrained.tcl,$(BUILD)/place.odb)

ci:
	bash scripts/ci_checks.sh

# Every result from the committed files: both levels to GDS with their views, ECO 1 on the routed
# top with its views, both levels of the 34 Gbps grade, the whole sign-off run of the tile, of the
# released top, of the ECO and of the grade's two levels, flat timing on the flow's own parasitics,
# the requirement 8 check, the own simulations, the hand-off packages and their checks, and the
# review pictures. Every step runs, and any failure fails the
# target. The planted faults on the routed layouts (the layout phase of
# tests/cases/planted_faults.tsv) must each fail. A release passes SIGNOFF_ARGS=--release to the
# runs; the sign-off command writes runs/signoff.csv only in a run of its own (--record).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile finish views picture || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq finish handoff-views picture || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_eco1 eco1 handoff-views picture || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile_g34 finish views picture || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_g34 finish handoff-views picture || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile check scan-sim scan-description || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq check flat-timing scan-sim reset-sim scan-description || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_eco1 flat-timing scan-sim reset-sim scan-description || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile_g34 check scan-sim scan-description || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_g34 check flat-timing scan-sim reset-sim scan-description || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	bash scripts/ci_checks.sh --phase layout || status=1; \
	signoff run signoff/txeq_tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/txeq.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/txeq_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/txeq_tile_g34.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/txeq_g34.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile pictures || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq pictures || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_eco1 pictures || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_tile_g34 pictures || status=1; \
	$(MAKE) --no-print-directory LEVEL=txeq_g34 pictures || status=1; \
	exit $$status

clean-level:
	rm -rf $(BUILD)

# Own simulations: scan shift through every chain, four-state reset
include tests/tests.mk
include flow/handoff.mk
include flow/eco.mk
