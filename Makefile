# Mazurka-GSS implementation flow

BUILD   ?= build
THREADS ?= 4

SHELL := /bin/bash
OPENROAD ?= openroad

comma := ,
space := $(subst ,, )

include flow/config.mk
include tools/tools.mk

.PHONY: all synth place equiv check early picture model top-synth top-place bump-map ci clean FORCE
all: place

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

# Stamps of input contents: a stage is redone when the content of one of its
# inputs changes, or the settings that every stage depends on
STAMP_SETTINGS = $(SLOW_CELL_LIBS) $(MACRO_LIBS_mazurka) $(DONT_USE_CELLS) $(BLACKBOXES_mazurka)
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@STAMP_SETTINGS='$(STAMP_SETTINGS)' flow/stamp.sh $@ $(STAMP_$(subst /,_,$(patsubst $(BUILD)/%,%,$*)))

# Slice: synthesis, then each layout stage reads the database of the one before
SLICE := $(BUILD)/search_slice
SLICE_COMMON := flow/setup.tcl flow/search_slice/settings.tcl

STAMP_search_slice_synth        = $(RTL_search_slice) constraints/search_slice_func.sdc tools/synth.tcl tools/tools.mk flow/config.mk
STAMP_search_slice_floorplan    = $(SLICE)/synth.v flow/floorplan.tcl flow/search_slice/floorplan.tcl $(SLICE_COMMON) constraints/search_slice_func.sdc
STAMP_search_slice_scan_swap    = $(SLICE)/floorplan.odb flow/scan_swap.tcl $(SLICE_COMMON)
STAMP_search_slice_power_grid   = $(SLICE)/scan_swap.odb flow/power_grid.tcl flow/search_slice/power_grid.tcl $(SLICE_COMMON)
STAMP_search_slice_global_place = $(SLICE)/power_grid.odb flow/global_place.tcl $(SLICE_COMMON) constraints/search_slice_func.sdc
STAMP_search_slice_scan_stitch  = $(SLICE)/global_place.odb flow/scan_stitch.tcl $(SLICE_COMMON)
STAMP_search_slice_detail_place = $(SLICE)/scan_stitch.odb flow/detail_place.tcl $(SLICE_COMMON) constraints/search_slice_func.sdc
STAMP_search_slice_report       = $(SLICE)/detail_place.odb flow/report.tcl $(SLICE_COMMON) constraints/search_slice_func.sdc
STAMP_search_slice_abstract     = $(SLICE)/detail_place.odb flow/abstract.tcl $(SLICE_COMMON) constraints/search_slice_func.sdc

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v
$(SLICE)/scan_swap.inputs: $(SLICE)/floorplan.odb
$(SLICE)/power_grid.inputs: $(SLICE)/scan_swap.odb
$(SLICE)/global_place.inputs: $(SLICE)/power_grid.odb
$(SLICE)/scan_stitch.inputs: $(SLICE)/global_place.odb
$(SLICE)/detail_place.inputs: $(SLICE)/scan_stitch.odb
$(SLICE)/report.inputs: $(SLICE)/detail_place.odb
$(SLICE)/abstract.inputs: $(SLICE)/detail_place.odb

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	@echo "synthesis: search_slice"
	$(call run_synthesis,search_slice)

$(SLICE)/%.odb: $(SLICE)/%.inputs
	@echo "layout: search_slice $*"
	$(call run_layout,search_slice,$*)

$(SLICE)/reports/placed_wns.rpt: $(SLICE)/report.inputs
	@echo "layout: search_slice report"
	$(call run_layout,search_slice,report)

$(SLICE)/search_slice.lef: $(SLICE)/abstract.inputs
	@echo "layout: search_slice abstract and timing views"
	$(call run_layout,search_slice,abstract)
	$(call run_layout,search_slice,abstract,TT)
	$(call run_layout,search_slice,abstract,FF)
$(SLICE)/search_slice_slow.lib $(SLICE)/search_slice_typical.lib $(SLICE)/search_slice_fast.lib: $(SLICE)/search_slice.lef ;

synth: $(SLICE)/synth.v
place: $(SLICE)/detail_place.odb $(SLICE)/reports/placed_wns.rpt

# Equivalence of the slice against its RTL: the placed netlist here, the
# stitched netlist of global placement in CI
EQUIV_NETLIST ?= $(SLICE)/placed.v
$(SLICE)/equiv.ok: $(SLICE)/detail_place.odb $(SLICE)/synth.v
	@rm -f $@
	$(call run_equiv,search_slice,clk,$(EQUIV_NETLIST))
	@touch $@
equiv: $(SLICE)/equiv.ok

# Top level, with the slice's abstract placed four times
TOP := $(BUILD)/mazurka
TOP_COMMON := flow/setup.tcl flow/mazurka/settings.tcl $(SLICE)/search_slice.lef $(SLICE)/search_slice_slow.lib

STAMP_mazurka_synth        = $(RTL_mazurka) constraints/mazurka_func.sdc tools/synth.tcl tools/tools.mk flow/config.mk
STAMP_mazurka_floorplan    = $(TOP)/synth.v flow/floorplan.tcl flow/mazurka/floorplan.tcl $(TOP_COMMON) constraints/mazurka_func.sdc
STAMP_mazurka_scan_swap    = $(TOP)/floorplan.odb flow/scan_swap.tcl $(TOP_COMMON)
STAMP_mazurka_power_grid   = $(TOP)/scan_swap.odb flow/power_grid.tcl flow/mazurka/power_grid.tcl flow/mazurka/bumps.txt $(TOP_COMMON)
STAMP_mazurka_global_place = $(TOP)/power_grid.odb flow/global_place.tcl $(TOP_COMMON) constraints/mazurka_func.sdc
STAMP_mazurka_scan_stitch  = $(TOP)/global_place.odb flow/scan_stitch.tcl $(TOP_COMMON)
STAMP_mazurka_detail_place = $(TOP)/scan_stitch.odb flow/detail_place.tcl $(TOP_COMMON) constraints/mazurka_func.sdc
STAMP_mazurka_report       = $(TOP)/detail_place.odb flow/report.tcl $(TOP_COMMON) constraints/mazurka_func.sdc

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/search_slice.lef
$(TOP)/scan_swap.inputs: $(TOP)/floorplan.odb
$(TOP)/power_grid.inputs: $(TOP)/scan_swap.odb
$(TOP)/global_place.inputs: $(TOP)/power_grid.odb
$(TOP)/scan_stitch.inputs: $(TOP)/global_place.odb
$(TOP)/detail_place.inputs: $(TOP)/scan_stitch.odb
$(TOP)/report.inputs: $(TOP)/detail_place.odb

$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "synthesis: mazurka"
	$(call run_synthesis,mazurka)

$(TOP)/%.odb: $(TOP)/%.inputs
	@echo "layout: mazurka $*"
	$(call run_layout,mazurka,$*)

$(TOP)/reports/placed_wns.rpt: $(TOP)/report.inputs
	@echo "layout: mazurka report"
	$(call run_layout,mazurka,report)

top-synth: $(TOP)/synth.v
top-place: $(TOP)/detail_place.odb $(TOP)/reports/placed_wns.rpt

# Bump map for the top's outline, written again only when the outline changes
bump-map: $(TOP)/floorplan.odb
	tclsh scripts/bump_map.tcl $(TOP)/floorplan.def 50 flow/mazurka/bumps.txt

# Floorplan and scan targets of a level: the starting utilization on its
# floorplan, the rest on the DEF given. $(call check_level,LEVEL,DEF)
define check_level
	@for stage in floorplan placed; do \
	  def=$$([ $$stage = floorplan ] && echo $(BUILD)/$(1)/floorplan.def || echo $(2)); \
	  CHECK_LEVEL=$(1) CHECK_STAGE=$$stage CHECK_DEF=$$def CHECK_BUILD=$(BUILD) \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_$$stage.log 2>&1; \
	  status=$$?; grep -E '^check:' $(BUILD)/$(1)/logs/check_$$stage.log; \
	  if [ $$status -ne 0 ]; then echo "check: $(1) failed (exit $$status), see $(BUILD)/$(1)/logs/check_$$stage.log"; exit 1; fi; \
	done
endef
check: $(SLICE)/detail_place.odb $(TOP)/detail_place.odb
	$(call check_level,search_slice,$(SLICE)/placed.def)
	$(call check_level,mazurka,$(TOP)/placed.def)

# Constraints and taps before routing, on the placed DEF of each level
early: $(SLICE)/detail_place.odb $(TOP)/detail_place.odb
	signoff run signoff/search_slice.toml --early $(SLICE)/placed.def --out $(BUILD)/flow/early_slice
	signoff run signoff/mazurka.toml --early $(TOP)/placed.def --out $(BUILD)/flow/early_top

# Pictures of the placed levels, without the supply straps
SLICE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_LEFS   := $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE)/search_slice.lef
define draw_level
	@PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_LEFS="$(4)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl 2>&1 | grep -E '^picture:'
endef
picture: $(SLICE)/detail_place.odb $(TOP)/detail_place.odb
	$(call draw_level,search_slice,$(SLICE)/placed.def,$(BUILD)/search_slice_placed.png,$(SLICE_LEFS))
	$(call draw_level,mazurka,$(TOP)/placed.def,$(BUILD)/mazurka_placed.png,$(TOP_LEFS))

# Protocol models of the cache, outside CI
model:
	sh model/murphi/run.sh

# What CI runs, in a fresh folder, going on past a failure. The slice is
# placed and reported, which stops on gaps in the constraints, and its
# stitched global placement is proved against the RTL. The top is synthesized
# only, for its early sign-off.
CI_BUILD ?= $(BUILD)/ci_run
ci:
	@rm -rf $(CI_BUILD); mkdir -p $(CI_BUILD); failed=""; \
	step() { name=$$1; shift; echo "ci: $$name"; start=$$SECONDS; \
	  if "$$@"; then echo "ci: $$name passed ($$((SECONDS - start)) s)"; \
	  else echo "ci: $$name FAILED ($$((SECONDS - start)) s)"; failed="$$failed $$name"; return 1; fi; }; \
	for level in search_slice mazurka; do \
	  if step $$level-bench signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_BUILD)/signoff/$$level-bench; then \
	    step $$level-mutants signoff run signoff/$$level.toml --only mutants --out $(CI_BUILD)/signoff/$$level-mutants; \
	  else echo "ci: $$level-mutants not run, since the bench failed"; failed="$$failed $$level-mutants"; fi; \
	done; \
	step slice-flow $(MAKE) --no-print-directory BUILD=$(CI_BUILD) place; \
	step slice-equiv $(MAKE) --no-print-directory BUILD=$(CI_BUILD) EQUIV_NETLIST=$(CI_BUILD)/search_slice/global.v ci-equiv; \
	step slice-early signoff run signoff/search_slice.toml --early $(CI_BUILD)/search_slice/placed.def --out $(CI_BUILD)/signoff/search_slice-early; \
	step top-synth $(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_BUILD)/mazurka/synth.v; \
	step top-early signoff run signoff/mazurka.toml --early $(CI_BUILD)/mazurka/synth.v --out $(CI_BUILD)/signoff/mazurka-early; \
	step slice-check $(MAKE) --no-print-directory BUILD=$(CI_BUILD) ci-check; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# Parts of CI on the slice alone
.PHONY: ci-equiv ci-check
ci-equiv: $(SLICE)/scan_stitch.odb
	@rm -f $(SLICE)/equiv.ok
	$(call run_equiv,search_slice,clk,$(EQUIV_NETLIST))
ci-check: $(SLICE)/detail_place.odb
	$(call check_level,search_slice,$(SLICE)/placed.def)

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/flow
