# Counter-clear ECO of release 1.1 on the top's routed layout of release 1.0
#
# Release 1.4 is a new layout and needs no ECO, so the build no longer
# includes this file. It runs at the commit that the README names.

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
