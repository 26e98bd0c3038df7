# Counter-clear ECO of release 1.1 on the top's routed layout of release 1.0

ECO         := $(BUILD)/eco/counter_clear
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/counter_clear/rtl.patch eco/counter_clear/tb.patch
ECO_FROZEN  := design.json $(RTL_TOP_FILES) $(wildcard tb/*.sv tb/models/*.sv)
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_TOP_FILES))

# Copy the frozen sources and apply the patches
STAMP_eco_counter_clear_sources = $(ECO_FROZEN) $(ECO_PATCHES) scripts/eco_design.py flow/counter_clear.mk
$(ECO_SRC)/design.json: $(ECO)/sources.inputs
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) --period-ns 1.111 --sdc constraints/mazurka_900_func.sdc \
	  > $(ECO_SRC)/design_900.json
	@$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) > $@
	@echo "eco: patched sources in $(ECO_SRC)"
$(ECO_RTL) $(ECO_SRC)/design_900.json: $(ECO_SRC)/design.json ;
.PHONY: eco-sources eco-synth eco-cones eco-route
eco-sources: $(ECO_SRC)/design.json

# Synthesize the patched RTL with the settings of release 1.0
STAMP_eco_counter_clear_synth = $(ECO_RTL) constraints/mazurka_func.sdc tools/synth.tcl tools/eco.mk tools/tools.mk flow/config.mk
$(ECO)/synth.inputs: $(ECO_SRC)/design.json
$(ECO)/synth.v: $(ECO)/synth.inputs
	@echo "synthesis: mazurka with the counter clear"
	$(call run_eco_synthesis,$(ECO),$(ECO_RTL))
eco-synth: $(ECO)/synth.v

# Changed registers' fan-in cones in the patched netlist
ECO_LEFS := $(CELL_LEFS) $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE)/search_slice.lef
$(ECO)/cones.txt: $(ECO)/synth.v eco/counter_clear/registers.txt scripts/eco_cones.py $(SLICE)/search_slice.lef
	$(PYTHON_EXE) scripts/eco_cones.py --netlist $(ECO)/synth.v --top mazurka \
	  --registers eco/counter_clear/registers.txt --lef $(ECO_LEFS) --out $@ > $(ECO)/logs/cones.log
	@cat $(ECO)/logs/cones.log
eco-cones: $(ECO)/cones.txt

# Patch the routed top of release 1.0, place and route the new cells and
# repair them. The later stages are release 1.0's, run in the ECO's folder,
# where the slice's views are those of release 1.0.
ECO_TOP := $(ECO)/mazurka
STAMP_eco_counter_clear_mazurka_eco = $(TOP)/final.odb $(ECO)/cones.txt flow/counter_clear.tcl $(TOP_ROUTE_COMMON) \
  constraints/mazurka_func.sdc constraints/mazurka_shift.sdc
STAMP_eco_counter_clear_mazurka_final = $(ECO_TOP)/eco.odb flow/final.tcl $(TOP_ROUTE_COMMON) constraints/mazurka_func.sdc
STAMP_eco_counter_clear_mazurka_gds = $(ECO_TOP)/final.odb flow/gds.tcl $(TOP_COMMON)
STAMP_eco_counter_clear_mazurka_abstract = $(ECO_TOP)/final.odb flow/abstract.tcl $(TOP_ROUTE_COMMON) $(SLICE)/search_slice_typical.lib constraints/mazurka_func.sdc
$(ECO_TOP)/eco.inputs: $(TOP)/final.odb $(ECO)/cones.txt $(ECO)/search_slice
$(ECO_TOP)/final.inputs: $(ECO_TOP)/eco.odb
$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.odb
$(ECO_TOP)/abstract.inputs: $(ECO_TOP)/final.odb

$(ECO)/search_slice:
	@mkdir -p $(ECO)
	@ln -sfn ../../search_slice $@

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.inputs
	@echo "layout: mazurka counter-clear ECO"
	$(call run_eco_layout,$(ECO),counter_clear)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.inputs
	@echo "layout: mazurka final, after the ECO"
	$(call run_eco_layout,$(ECO),final)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs $(SLICE)/final.gds
	@echo "layout: mazurka gds, after the ECO"
	$(call run_eco_layout,$(ECO),gds)
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_TOP)/streamed.gds $(SLICE)/final.gds $@

$(ECO_TOP)/mazurka.lef: $(ECO_TOP)/abstract.inputs
	@echo "layout: mazurka abstract and timing views, after the ECO"
	$(call run_eco_layout,$(ECO),abstract)
	$(call run_eco_layout,$(ECO),abstract,TT)
	$(call run_eco_layout,$(ECO),abstract,FF)
$(ECO_TOP)/mazurka_slow.lib $(ECO_TOP)/mazurka_typical.lib $(ECO_TOP)/mazurka_fast.lib: $(ECO_TOP)/mazurka.lef ;

eco-route: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# Sign-off's list of the cells that the ECO swept, written again from the
# stage's report; commit it with the change that moved it
.PHONY: eco-swept
eco-swept: $(ECO_TOP)/eco.odb
	$(PYTHON_EXE) scripts/eco_swept.py $(ECO_TOP)/reports/eco_removed.txt "the counter-clear ECO" \
	  > signoff/mazurka_counter_clear.swept.toml

# Full counters and the exact cycle of a clear, on the patched RTL and on the
# ECO's final netlist
.PHONY: verify-counter-clear
CLEAR_NETLIST ?= $(ECO_TOP)/final.v
verify-counter-clear: $(ECO_SRC)/design.json $(CLEAR_NETLIST)
	SIM="$(SIM_RUN)" THREADS=$(THREADS) VERIFY_OUT=$(BUILD)/verif/clear_rtl \
	  eco/counter_clear/verify_clear.sh RTL $(ECO_SRC)/design.json
	SIM="$(SIM_RUN)" THREADS=$(THREADS) VERIFY_OUT=$(BUILD)/verif/clear_netlist \
	  eco/counter_clear/verify_clear.sh NETLIST $(CLEAR_NETLIST) $(ECO_SRC)/design.json
