# Tool commands of the flow

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

# Synthesis of one level: $(call run_synthesis,LEVEL)
define run_synthesis
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	@DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth THREADS=$(THREADS) \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" CELL_LIBS="$(SLOW_CELL_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" SDC_FILE=$(FUNC_SDC_$(1)) \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v
endef

# One layout stage, at the slow corner unless a third argument names another:
# $(call run_layout,LEVEL,STAGE[,CORNER])
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_HOOKS=tools/layout_hooks.tcl FLOW_THREADS=$(THREADS) FLOW_CORNER=$(or $(3),SS) \
	FLOW_FUNC_SDC=$(FUNC_SDC_$(1)) \
	FLOW_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log \
	  flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
	@grep -E '^(flow|check):' $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log || true
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log; then \
	  echo "layout: a constraint or query matches nothing"; exit 1; fi
endef

# Equivalence of a level's netlist against its RTL, in functional mode:
# scan_en held low and the scan outputs left out of both designs.
# $(call run_equiv,LEVEL,CLOCKS,NETLIST)
EQUIV_BUDGET_S ?= 1200
define run_equiv
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in $(BUILD)/$(1)/logs
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	  --remove-port scan_out -o $(BUILD)/$(1)/equiv/in/ref.v $(RTL_$(1)) \
	  > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }
	@perl -0pe 's/(module\s+$(1)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/,\s*scan_out\s*\)/)/s; s/\boutput(\s*\[\d+:\d+\])?\s+scan_out;/wire$$1 scan_out;/' \
	  $(3) > $(BUILD)/$(1)/equiv/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_CELL_LIBS) $(MACRO_LIBS_$(1))))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(2))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(BUILD)/$(1)/equiv/job.yaml
	@cd $(realpath $(BUILD))/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > ../logs/equiv.log 2>&1; \
	  status=$$?; tail -5 ../logs/equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed (exit $$status)"; exit 1; fi
	@echo "equivalence: $(1) netlist $(3) equals the RTL"
endef

# Bench simulation of the project's own checks: $(SIM_RUN) FILELIST TOP [PLUSARGS]
SIM_RUN := tools/simulate.sh
