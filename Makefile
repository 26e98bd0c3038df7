# Mazurka-GSS implementation flow

BUILD   ?= build
THREADS ?= 4

SHELL := /bin/bash
OPENROAD ?= openroad

comma := ,
space := $(subst ,, )

include flow/config.mk
include tools/tools.mk

.PHONY: all synth place equiv check early picture top-synth top-place top-check bump-map ci ci-flow clean FORCE
all: place

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

# Stamps of input contents: a stage is redone when its inputs' content changes,
# or the settings that every stage depends on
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

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v
$(SLICE)/scan_swap.inputs: $(SLICE)/floorplan.odb
$(SLICE)/power_grid.inputs: $(SLICE)/scan_swap.odb
$(SLICE)/global_place.inputs: $(SLICE)/power_grid.odb
$(SLICE)/scan_stitch.inputs: $(SLICE)/global_place.odb
$(SLICE)/detail_place.inputs: $(SLICE)/scan_stitch.odb

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	@echo "synthesis: search_slice"
	$(call run_synthesis,search_slice)

$(SLICE)/%.odb: $(SLICE)/%.inputs
	@echo "layout: search_slice $*"
	$(call run_layout,search_slice,$*)

$(SLICE)/reports/placed_wns.rpt: $(SLICE)/detail_place.odb flow/report.tcl
	@echo "layout: search_slice report"
	$(call run_layout,search_slice,report)

$(SLICE)/search_slice.lef: $(SLICE)/detail_place.odb flow/abstract.tcl
	@echo "layout: search_slice abstract"
	$(call run_layout,search_slice,abstract)

$(SLICE)/equiv.ok: $(SLICE)/detail_place.odb $(SLICE)/synth.v
	$(call run_equiv,search_slice,clk)
	@touch $@

synth: $(SLICE)/synth.v
place: $(SLICE)/detail_place.odb $(SLICE)/reports/placed_wns.rpt
equiv: $(SLICE)/equiv.ok

# Top level, with the slice's abstract placed four times
TOP := $(BUILD)/mazurka
TOP_COMMON := flow/setup.tcl flow/mazurka/settings.tcl $(SLICE)/search_slice.lef

STAMP_mazurka_synth        = $(RTL_mazurka) constraints/mazurka_func.sdc tools/synth.tcl tools/tools.mk flow/config.mk
STAMP_mazurka_floorplan    = $(TOP)/synth.v flow/floorplan.tcl flow/mazurka/floorplan.tcl $(TOP_COMMON) constraints/mazurka_func.sdc
STAMP_mazurka_scan_swap    = $(TOP)/floorplan.odb flow/scan_swap.tcl $(TOP_COMMON)
STAMP_mazurka_power_grid   = $(TOP)/scan_swap.odb flow/power_grid.tcl flow/mazurka/power_grid.tcl flow/mazurka/bumps.csv $(TOP_COMMON)
STAMP_mazurka_global_place = $(TOP)/power_grid.odb flow/global_place.tcl $(TOP_COMMON) constraints/mazurka_func.sdc
STAMP_mazurka_scan_stitch  = $(TOP)/global_place.odb flow/scan_stitch.tcl $(TOP_COMMON)
STAMP_mazurka_detail_place = $(TOP)/scan_stitch.odb flow/detail_place.tcl $(TOP_COMMON) constraints/mazurka_func.sdc

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/search_slice.lef
$(TOP)/scan_swap.inputs: $(TOP)/floorplan.odb
$(TOP)/power_grid.inputs: $(TOP)/scan_swap.odb
$(TOP)/global_place.inputs: $(TOP)/power_grid.odb
$(TOP)/scan_stitch.inputs: $(TOP)/global_place.odb
$(TOP)/detail_place.inputs: $(TOP)/scan_stitch.odb

$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "synthesis: mazurka"
	$(call run_synthesis,mazurka)

$(TOP)/%.odb: $(TOP)/%.inputs
	@echo "layout: mazurka $*"
	$(call run_layout,mazurka,$*)

$(TOP)/reports/placed_wns.rpt: $(TOP)/detail_place.odb flow/report.tcl
	@echo "layout: mazurka report"
	$(call run_layout,mazurka,report)

top-synth: $(TOP)/synth.v
top-place: $(TOP)/detail_place.odb $(TOP)/reports/placed_wns.rpt

# Bump map for the top's outline, written again only when the outline changes
bump-map: $(TOP)/floorplan.odb
	tclsh scripts/bump_map.tcl $(TOP)/floorplan.def 50 flow/mazurka/bumps.csv

# Floorplan and scan targets of a placed level
define check_level
	@for stage in floorplan placed; do \
	  CHECK_LEVEL=$(1) CHECK_STAGE=$$stage CHECK_DEF=$(BUILD)/$(1)/$$stage.def FLOW_BUILD=$(BUILD) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^check:'; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
endef
check: $(SLICE)/detail_place.odb
	$(call check_level,search_slice)
top-check: $(TOP)/detail_place.odb
	$(call check_level,mazurka)

# Picture of the placed slice
picture: $(SLICE)/detail_place.odb
	@PICTURE_DEF=$(SLICE)/placed.def PICTURE_PNG=$(SLICE)/placed.png PICTURE_RESOLUTION=0.1 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl 2>&1 | grep -E '^picture:'

# Constraints and taps before routing, at both levels
early: $(SLICE)/detail_place.odb $(TOP)/synth.v
	signoff run signoff/search_slice.toml --early $(SLICE)/placed.def
	signoff run signoff/mazurka.toml --early $(TOP)/synth.v

# What CI runs: the bench through sign-off, then the slice flow to placement,
# its equivalence, the project checks and the early sign-off, in a fresh
# folder, since the build folder is shared
ci:
	@status=0; \
	signoff run signoff/mazurka.toml --only lock,design,bench || status=1; \
	$(MAKE) ci-flow || status=1; \
	exit $$status

ci-flow:
	rm -rf $(BUILD)/ci
	$(MAKE) BUILD=$(BUILD)/ci place equiv check early

clean:
	rm -rf $(SLICE) $(TOP)
