# ECO 1 on release 1.1's routed top: make LEVEL=txeq_eco1 eco1
# The released design and its scripts stay as they are. The ECO applies the patches of eco/ to a
# copy of the sources, synthesises the copy, and patches the routed top of build/txeq.

.PHONY: eco-source eco1

# Patched sources: a level that sets ECO_PATCHES (ECO 1, and the 34 Gbps grade's top) is built from
# a copy of rtl/, models/ and tb/ with those patches applied.
ifneq ($(ECO_PATCHES),)

ECO_SOURCE_INPUTS := $(wildcard rtl/*.sv models/*.sv tb/*.sv tb/*.svh) $(ECO_PATCHES)

$(ECO_SOURCE)/applied: $(ECO_SOURCE_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl models tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch > $(ECO_SOURCE)/$$(basename $$patch).log || \
	  { cat $(ECO_SOURCE)/$$(basename $$patch).log; exit 1; }; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched copy is the level's own synthesis stage
$(STAMPS)/synth.sha: $(ECO_SOURCE)/applied

endif

ifneq ($(ECO_BASE),)

# The patch: the changed registers' cones of the new netlist, cut at the nets of the routed top
ECO1_INPUTS := $(BUILD)/synth.v $(ECO_BASE)/final.odb $(ECO_BASE)/final.v $(FLOW_SDC) \
  flow/eco/cones.py flow/eco/eco1.tcl $(CORNER_INPUTS)
$(STAMPS)/eco1.sha: $(BUILD)/synth.v $(FLOW_SDC) FORCE
	$(call stamp,$(ECO1_INPUTS),$(LIB_FILES) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(HOLD_CELLS) $(THREADS))

$(BUILD)/eco1.odb: $(STAMPS)/eco1.sha
	rm -f $@
	$(call timed,eco1_cones,python3 flow/eco/cones.py --new $(BUILD)/synth.v --routed $(ECO_BASE)/final.v \
	  --liberty $(LIB_FILES) $(MACRO_LIBS) --report $(REPORTS)/eco1_cones.txt -o $(BUILD)/eco1_patch.txt \
	  > $(LOGS)/eco1_cones.log 2>&1 || { tail -30 $(LOGS)/eco1_cones.log; exit 1; })
	$(call timed,eco1,ECO_START=$(ECO_BASE)/final.odb ECO_PATCH=$(BUILD)/eco1_patch.txt \
	  $(call run_layout,eco1,flow/eco/eco1.tcl))
	@test -s $@ || { echo "eco1: no $@ written"; exit 1; }
	CELL_GDS="$(CELL_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" $(PYTHON_EXE) flow/common/gds.py $(BUILD)/eco1.def $(BUILD)/eco1.gds \
	  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	$(call run_layout_check,flow/checks/txeq.tcl,$@) > $(REPORTS)/eco1_check.txt || { cat $(REPORTS)/eco1_check.txt; exit 1; }

eco1: $(BUILD)/eco1.odb

# Planted fault: one imported gate's input moved to a net of another function. The self-check of
# the patch against the new netlist must fail.
.PHONY: eco-cones-bad
eco-cones-bad: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/planted
	python3 flow/eco/cones.py --new $(BUILD)/synth.v --routed $(ECO_BASE)/final.v --liberty $(LIB_FILES) $(MACRO_LIBS) \
	  --report $(BUILD)/planted/eco1_cones.txt -o $(BUILD)/planted/eco1_patch.txt --plant

endif
