# Tool commands of the counter-clear ECO

# Synthesis of the patched RTL, with the top's script and settings:
# $(call run_eco_synthesis,DIR,RTL_FILES)
define run_eco_synthesis
	@mkdir -p $(1)/synth $(1)/logs
	@DESIGN=mazurka SYNTH_DIR=$(1)/synth THREADS=$(THREADS) \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" CELL_LIBS="$(SLOW_CELL_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS_mazurka)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(2)" BLACKBOXES="$(BLACKBOXES_mazurka)" SDC_FILE=constraints/mazurka_func.sdc \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(1)/logs/synth.log; exit 1; }
	@cp $(1)/synth/synth.v $(1)/synth.v
endef

# One layout stage of the ECO, with the build folder DIR in place of the
# release's: $(call run_eco_layout,DIR,STAGE[,CORNER])
define run_eco_layout
	@mkdir -p $(1)/mazurka/logs $(1)/mazurka/reports
	@FLOW_LEVEL=mazurka FLOW_BUILD=$(1) FLOW_START=$(TOP)/final.odb FLOW_HOOKS=tools/layout_hooks.tcl \
	FLOW_THREADS=$(THREADS) FLOW_CORNER=$(or $(3),SS) FLOW_FUNC_SDC=constraints/mazurka_func.sdc FLOW_SHIFT_SDC=constraints/mazurka_shift.sdc \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(1)/mazurka/logs/$(2)$(if $(3),_$(3)).log \
	  flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $(1)/mazurka/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
	@grep -E '^(flow|check|eco):' $(1)/mazurka/logs/$(2)$(if $(3),_$(3)).log || true
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/mazurka/logs/$(2)$(if $(3),_$(3)).log; then \
	  echo "layout: a constraint or query matches nothing"; exit 1; fi
endef
