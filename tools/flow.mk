# Tool commands of the flow: gatesyn (synthesis), laypnr (layout), poppy (simulation), eqcheck (equivalence)

SYNTH_SCRIPT := tools/synth.tcl
CLOCK_LAYERS_HOOK := tools/hooks/clock_layers.tcl
VIEW_HOOK := tools/hooks/views.tcl
export RTL_FILES SDC_FUNC BLACKBOXES SYNTH_EFFORT SYNTH_AIM LEAK_PRICE CLOCK_LAYERS_HOOK VIEW_HOOK

# gatesyn
run_synthesis = gatesyn $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }

# laypnr takes OpenROAD scripts
run_layout = laypnr -exit -no_init -no_splash -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 || \
  { tail -30 $(LOGS)/$(1).log; exit 1; }
run_layout_check = CHECK_DB=$(2) laypnr -exit -no_init -no_splash -threads 1 $(1)

# poppy: the level's testbench on RTL
BENCH_TOP ?=
BENCH_FILES ?=
SEED ?= 1
.PHONY: sim equivalence
sim:
	@test -n "$(BENCH_TOP)" || { echo "no testbench at level $(LEVEL)"; exit 1; }
	poppy sim $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED)

# eqcheck: the placed netlist against the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The scan outputs are taken off both sides.
EQ_STAGE ?= place
EQ_DIR = $(realpath $(BUILD))/equivalence
EQ_WALL ?= 3600
equivalence: $(BUILD)/$(EQ_STAGE).v $(BUILD)/synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOGS)/equivalence_ref.log 2>&1
	python3 tools/drop_output.py scan_out < $(BUILD)/$(EQ_STAGE).v > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(shell echo $(LIB_FILES) $(MACRO_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.out 2>&1; status=$$?; tail -15 run.out; exit $$status
