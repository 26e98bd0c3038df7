# Mazurka-GSS implementation flow

BUILD   ?= build
THREADS ?= 4

SHELL := /bin/bash
OPENROAD ?= openroad
PYTHON_EXE ?= python3

comma := ,
space := $(subst ,, )

include flow/config.mk
include tools/tools.mk
include scripts/verify.mk
.DEFAULT_GOAL := all

.PHONY: all synth place equiv check early picture model top-synth top-place bump-map pin-places ci clean FORCE slice-route top-route
all: place

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

# Stamps of input contents: a stage is redone when the content of one of its
# inputs changes, or the settings that every stage depends on
STAMP_SETTINGS = $(SLOW_CELL_LIBS) $(MACRO_LIBS_mazurka) $(DONT_USE_CELLS) $(BLACKBOXES_mazurka)
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@STAMP_SETTINGS='$(STAMP_SETTINGS)' flow/stamp.sh $@ $(STAMP_$(subst /,_,$(patsubst $(BUILD)/%,%,$*)))

# Settings of a later release, which the builds of earlier ones never read
export FLOW_RELEASE
release_settings = $(if $(FLOW_SETTINGS),flow/$(1)/release-$(FLOW_SETTINGS).tcl)

# Slice: synthesis, then each layout stage reads the database of the one before
SLICE := $(BUILD)/search_slice
SLICE_COMMON := flow/setup.tcl tools/layout_hooks.tcl flow/search_slice/settings.tcl $(call release_settings,search_slice)

STAMP_search_slice_synth        = $(RTL_search_slice) $(FUNC_SDC_search_slice) tools/synth.tcl tools/tools.mk flow/config.mk
STAMP_search_slice_floorplan    = $(SLICE)/synth.v flow/floorplan.tcl flow/search_slice/floorplan.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice)
STAMP_search_slice_scan_swap    = $(SLICE)/floorplan.odb flow/scan_swap.tcl $(SLICE_COMMON) $(SHIFT_SDC_search_slice)
STAMP_search_slice_power_grid   = $(SLICE)/scan_swap.odb flow/power_grid.tcl flow/search_slice/power_grid.tcl $(SLICE_COMMON) $(SHIFT_SDC_search_slice)
STAMP_search_slice_global_place = $(SLICE)/power_grid.odb flow/global_place.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_scan_stitch  = $(SLICE)/global_place.odb flow/scan_stitch.tcl $(SLICE_COMMON) $(SHIFT_SDC_search_slice)
STAMP_search_slice_detail_place = $(SLICE)/scan_stitch.odb flow/detail_place.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_report       = $(SLICE)/detail_place.odb flow/report.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_clock_tree   = $(SLICE)/detail_place.odb flow/clock_tree.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_global_route = $(SLICE)/clock_tree.odb flow/global_route.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_detail_route = $(SLICE)/global_route.odb flow/detail_route.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_eco          = $(SLICE)/detail_route.odb flow/eco.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_final        = $(SLICE)/eco.odb flow/final.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice) $(SHIFT_SDC_search_slice)
STAMP_search_slice_gds          = $(SLICE)/final.odb flow/gds.tcl $(SLICE_COMMON)
STAMP_search_slice_abstract     = $(SLICE)/final.odb flow/abstract.tcl $(SLICE_COMMON) $(FUNC_SDC_search_slice)

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v
$(SLICE)/scan_swap.inputs: $(SLICE)/floorplan.odb
$(SLICE)/power_grid.inputs: $(SLICE)/scan_swap.odb
$(SLICE)/global_place.inputs: $(SLICE)/power_grid.odb
$(SLICE)/scan_stitch.inputs: $(SLICE)/global_place.odb
$(SLICE)/detail_place.inputs: $(SLICE)/scan_stitch.odb
$(SLICE)/report.inputs: $(SLICE)/detail_place.odb
$(SLICE)/clock_tree.inputs: $(SLICE)/detail_place.odb
$(SLICE)/global_route.inputs: $(SLICE)/clock_tree.odb
$(SLICE)/detail_route.inputs: $(SLICE)/global_route.odb
$(SLICE)/eco.inputs: $(SLICE)/detail_route.odb
$(SLICE)/final.inputs: $(SLICE)/eco.odb
$(SLICE)/gds.inputs: $(SLICE)/final.odb
$(SLICE)/abstract.inputs: $(SLICE)/final.odb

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

$(SLICE)/final.gds: $(SLICE)/gds.inputs
	@echo "layout: search_slice gds"
	$(call run_layout,search_slice,gds)
	@cp $(SLICE)/streamed.gds $@

slice-route: $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/search_slice.lef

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
TOP_COMMON := flow/setup.tcl tools/layout_hooks.tcl flow/mazurka/settings.tcl $(call release_settings,mazurka) \
  $(SLICE)/search_slice.lef $(SLICE)/search_slice_slow.lib
TOP_ROUTE_COMMON := $(TOP_COMMON) $(SLICE)/search_slice_fast.lib

STAMP_mazurka_synth        = $(RTL_mazurka) $(FUNC_SDC_mazurka) tools/synth.tcl tools/tools.mk flow/config.mk
STAMP_mazurka_floorplan    = $(TOP)/synth.v flow/floorplan.tcl flow/mazurka/floorplan.tcl $(TOP_COMMON) $(FUNC_SDC_mazurka) \
  $(if $(FLOW_RELEASE),flow/mazurka/pin_places_1.1.txt)
STAMP_mazurka_scan_swap    = $(TOP)/floorplan.odb flow/scan_swap.tcl $(TOP_COMMON) $(SHIFT_SDC_mazurka)
STAMP_mazurka_power_grid   = $(TOP)/scan_swap.odb flow/power_grid.tcl flow/mazurka/power_grid.tcl flow/mazurka/bumps.txt $(TOP_COMMON) $(SHIFT_SDC_mazurka)
STAMP_mazurka_global_place = $(TOP)/power_grid.odb flow/global_place.tcl $(TOP_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_scan_stitch  = $(TOP)/global_place.odb flow/scan_stitch.tcl $(TOP_COMMON) $(SHIFT_SDC_mazurka)
STAMP_mazurka_detail_place = $(TOP)/scan_stitch.odb flow/detail_place.tcl $(TOP_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_report       = $(TOP)/detail_place.odb flow/report.tcl $(TOP_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_clock_tree   = $(TOP)/detail_place.odb flow/clock_tree.tcl $(TOP_ROUTE_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_global_route = $(TOP)/clock_tree.odb flow/global_route.tcl $(TOP_ROUTE_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_detail_route = $(TOP)/global_route.odb flow/detail_route.tcl $(TOP_ROUTE_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_eco          = $(TOP)/detail_route.odb flow/eco.tcl $(TOP_ROUTE_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_final        = $(TOP)/eco.odb flow/final.tcl $(TOP_ROUTE_COMMON) $(FUNC_SDC_mazurka) $(SHIFT_SDC_mazurka)
STAMP_mazurka_gds          = $(TOP)/final.odb flow/gds.tcl $(TOP_COMMON)
STAMP_mazurka_abstract     = $(TOP)/final.odb flow/abstract.tcl $(TOP_ROUTE_COMMON) $(SLICE)/search_slice_typical.lib $(FUNC_SDC_mazurka)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/search_slice.lef
$(TOP)/scan_swap.inputs: $(TOP)/floorplan.odb
$(TOP)/power_grid.inputs: $(TOP)/scan_swap.odb
$(TOP)/global_place.inputs: $(TOP)/power_grid.odb
$(TOP)/scan_stitch.inputs: $(TOP)/global_place.odb
$(TOP)/detail_place.inputs: $(TOP)/scan_stitch.odb
$(TOP)/report.inputs: $(TOP)/detail_place.odb
$(TOP)/clock_tree.inputs: $(TOP)/detail_place.odb
$(TOP)/global_route.inputs: $(TOP)/clock_tree.odb
$(TOP)/detail_route.inputs: $(TOP)/global_route.odb
$(TOP)/eco.inputs: $(TOP)/detail_route.odb
$(TOP)/final.inputs: $(TOP)/eco.odb
$(TOP)/gds.inputs: $(TOP)/final.odb
$(TOP)/abstract.inputs: $(TOP)/final.odb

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

# The top's GDS with the routed slice merged into its four placements
$(TOP)/final.gds: $(TOP)/gds.inputs $(SLICE)/final.gds
	@echo "layout: mazurka gds"
	$(call run_layout,mazurka,gds)
	$(PYTHON_EXE) scripts/merge_gds.py $(TOP)/streamed.gds $(SLICE)/final.gds $@

# The top's own abstract and timing views, for the hand-off
$(TOP)/mazurka.lef: $(TOP)/abstract.inputs
	@echo "layout: mazurka abstract and timing views"
	$(call run_layout,mazurka,abstract)
	$(call run_layout,mazurka,abstract,TT)
	$(call run_layout,mazurka,abstract,FF)
$(TOP)/mazurka_slow.lib $(TOP)/mazurka_typical.lib $(TOP)/mazurka_fast.lib: $(TOP)/mazurka.lef ;

top-route: $(TOP)/final.odb $(TOP)/final.gds

# Releases 1.2 to 1.5 synthesize patched copies of the sources, which are
# written first
include flow/sources.mk
ifneq ($(filter 1.2 1.3 1.4 1.5,$(FLOW_RELEASE)),)
$(SLICE)/synth.inputs $(TOP)/synth.inputs: $(RELEASE_SRC)/design.json
endif

# Release 1.4 in a build folder of its own: make r14-TARGET runs TARGET there,
# and make r14 R14_GOALS="FILES" builds files named inside that folder
R14 := $(BUILD)/r14
R14_GOALS ?= slice-route top-route
.PHONY: r14
r14: rr-sources
	@$(MAKE) --no-print-directory BUILD=$(R14) FLOW_RELEASE=1.4 RELEASE_SRC=$(RR_SRC) $(R14_GOALS)
r14-%: rr-sources
	@$(MAKE) --no-print-directory BUILD=$(R14) FLOW_RELEASE=1.4 RELEASE_SRC=$(RR_SRC) $*

# Release 1.5 in a build folder of its own, in the same way
R15 := $(BUILD)/r15
R15_GOALS ?= slice-route top-route
.PHONY: r15
r15: r15-sources
	@$(MAKE) --no-print-directory BUILD=$(R15) FLOW_RELEASE=1.5 RELEASE_SRC=$(OB_SRC) $(R15_GOALS)
r15-%: r15-sources
	@$(MAKE) --no-print-directory BUILD=$(R15) FLOW_RELEASE=1.5 RELEASE_SRC=$(OB_SRC) $*

# Bump map for the top's outline, written again only when the outline changes
bump-map: $(TOP)/floorplan.odb
	tclsh scripts/bump_map.tcl $(TOP)/floorplan.def 50 flow/mazurka/bumps.txt
	python3 scripts/bump_sources.py flow/mazurka/bumps.txt signoff/mazurka.sources.toml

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

# Hand-off views of a level: GDS, LEF, Liberty, netlist and SPEF, an SDC of
# each mode and corner, and a manifest of them all
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := search_slice mazurka
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
# The views come from release 1.5's build folder, unless
# HANDOFF_RELEASE_BUILD and HANDOFF_GRADE name another build and speed grade
HANDOFF_RELEASE_BUILD ?= $(R15)
HANDOFF_GRADE         ?=
HR := $(HANDOFF_RELEASE_BUILD)
VIEWS_search_slice := $(HR)/search_slice/final.gds $(HR)/search_slice/search_slice.lef \
  $(HR)/search_slice/search_slice_slow.lib $(HR)/search_slice/search_slice_typical.lib \
  $(HR)/search_slice/search_slice_fast.lib $(HR)/search_slice/final.v $(HR)/search_slice/final_slow.spef \
  $(HR)/search_slice/final_typical.spef $(HR)/search_slice/final_fast.spef
VIEWS_mazurka := $(HR)/mazurka/final.gds $(HR)/mazurka/mazurka.lef $(HR)/mazurka/mazurka_slow.lib \
  $(HR)/mazurka/mazurka_typical.lib $(HR)/mazurka/mazurka_fast.lib $(HR)/mazurka/final.v \
  $(HR)/mazurka/final_slow.spef $(HR)/mazurka/final_typical.spef $(HR)/mazurka/final_fast.spef
HANDOFF_BUILD_search_slice := $(HR)
HANDOFF_BUILD_mazurka      := $(HR)
HANDOFF_SDC_search_slice := $(foreach mode,$(HANDOFF_MODES),constraints/search_slice$(if $(and $(HANDOFF_GRADE),$(filter func,$(mode))),_$(HANDOFF_GRADE))_$(mode).sdc)
HANDOFF_SDC_mazurka      := $(foreach mode,$(HANDOFF_MODES),constraints/mazurka$(if $(and $(HANDOFF_GRADE),$(filter func,$(mode))),_$(HANDOFF_GRADE))_$(mode).sdc)
HANDOFF_SCRIPTS := scripts/handoff_sdc.tcl scripts/final_session.tcl scripts/manifest.py

# The commit that the views are built from, asked of git in the Makefile's
# own folder once a run, and its short name with a note of local changes
HANDOFF_ROOT := $(patsubst %/,%,$(dir $(realpath $(firstword $(MAKEFILE_LIST)))))
HANDOFF_HEAD := $(shell git -C $(HANDOFF_ROOT) rev-parse HEAD 2>/dev/null)
HANDOFF_COMMIT = $(shell $(PYTHON_EXE) scripts/manifest.py describe $(HANDOFF_ROOT) "$(HANDOFF_HEAD)")

# The SDCs are written from the committed constraints, each in a session of
# its own on the final layout
define handoff_level
	@test -n "$(HANDOFF_HEAD)" || { echo "handoff: $(HANDOFF_ROOT) is not a git work tree, so no commit can be named"; exit 1; }
	@rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1) $(HANDOFF_BUILD_$(1))/$(1)/logs
	@for view in $(VIEWS_$(1)); do \
	  name=$$(basename $$view); \
	  case $$name in final.*|final_*) name=$(1)$${name#final};; esac; \
	  cp $$view $(HANDOFF)/$(1)/$$name; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
	    log=$(HANDOFF_BUILD_$(1))/$(1)/logs/handoff_$${mode}_$$corner.log; \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_BUILD=$(HANDOFF_BUILD_$(1)) \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$view.sdc HANDOFF_COMMIT="$(HANDOFF_COMMIT)" SDC_GRADE=$(HANDOFF_GRADE) \
	      $(OPENROAD) -no_splash -exit -threads $(THREADS) scripts/handoff_sdc.tcl > $$log 2>&1 \
	      || { tail -20 $$log; echo "handoff: $(1) $$mode $$corner failed, see $$log"; exit 1; }; \
	    grep -E '^handoff: wrote' $$log; \
	  done; \
	done
	@$(PYTHON_EXE) scripts/manifest.py $(HANDOFF)/$(1) $(HANDOFF_ROOT) "$(HANDOFF_HEAD)"
	@echo "handoff: $(1) views in $(HANDOFF)/$(1)"; ls $(HANDOFF)/$(1)
endef
.PHONY: handoff handoff-search_slice handoff-mazurka handoff-check
handoff-search_slice: $(VIEWS_search_slice) $(HANDOFF_SDC_search_slice) $(HANDOFF_SCRIPTS)
	$(call handoff_level,search_slice)
handoff-mazurka: $(VIEWS_mazurka) $(HANDOFF_SDC_mazurka) $(HANDOFF_SCRIPTS) \
  $(HR)/search_slice/search_slice.lef $(HR)/search_slice/search_slice_slow.lib \
  $(HR)/search_slice/search_slice_typical.lib $(HR)/search_slice/search_slice_fast.lib
	$(call handoff_level,mazurka)
handoff: handoff-search_slice handoff-mazurka

# Each hand-off SDC read alone on the final layout, against the committed
# constraints with the sign-off helper, HANDOFF_JOBS sessions side by side
HANDOFF_JOBS ?= 3
handoff-check:
	@failed=0; for level in $(HANDOFF_LEVELS); do \
	  case $$level in search_slice) build=$(HANDOFF_BUILD_search_slice);; mazurka) build=$(HANDOFF_BUILD_mazurka);; esac; \
	  $(PYTHON_EXE) scripts/check_handoff.py --build $$build --handoff $(HANDOFF) --out $(BUILD)/handoff_check/$$level \
	    --levels $$level --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	    --openroad $(OPENROAD) --threads $(THREADS) --jobs $(HANDOFF_JOBS) --grade "$(HANDOFF_GRADE)" || failed=1; \
	done; exit $$failed

# Flat timing of both levels, each mode and corner in a session of its own,
# on release 1.5 unless FLAT_ROOT names another build folder
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
.PHONY: flat
FLAT_ROOT ?= $(R15)
FLAT_GRADE ?=
flat: $(FLAT_ROOT)/search_slice/final.odb $(FLAT_ROOT)/mazurka/final.odb
	@mkdir -p $(BUILD)/flat; failed=0; \
	for run in $(FLAT_RUNS); do \
	  FLAT_BUILD=$(FLAT_ROOT) FLAT_MODE=$${run%-*} FLAT_CORNER=$${run#*-} SDC_GRADE=$(FLAT_GRADE) \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl > $(BUILD)/flat/$$run.log 2>&1 || failed=1; \
	  grep -E '^flat:' $(BUILD)/flat/$$run.log || { echo "flat: $$run gave no result, see $(BUILD)/flat/$$run.log"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat: failed"; exit 1; fi

# Hold cells of each level by the class of path that they pad, in both modes
# at the fast corner, which sets hold
.PHONY: hold-census
hold-census: $(SLICE)/final.odb $(TOP)/final.odb
	@mkdir -p $(BUILD)/census; failed=0; \
	for run in search_slice-func search_slice-shift mazurka-func mazurka-shift; do \
	  CENSUS_BUILD=$(BUILD) CENSUS_LEVEL=$${run%-*} CENSUS_MODE=$${run#*-} CENSUS_CORNER=FF \
	    $(OPENROAD) -no_splash -exit -threads 1 scripts/hold_census.tcl > $(BUILD)/census/$$run.log 2>&1 & \
	done; wait; \
	for run in search_slice-func search_slice-shift mazurka-func mazurka-shift; do \
	  grep -E '^census:' $(BUILD)/census/$$run.log | grep -q 'census: class' || { echo "census: $$run gave no table, see $(BUILD)/census/$$run.log"; failed=1; }; \
	  grep -E '^census:' $(BUILD)/census/$$run.log; \
	done; exit $$failed

# Worst scan_en paths to the registers of each clock of the top, in shift mode
# at FF, on its final layout
.PHONY: scan-enable
scan-enable: $(TOP)/final.odb
	@mkdir -p $(BUILD)/flow
	@SCAN_LEVEL=mazurka SCAN_CORNER=FF SCAN_BUILD=$(BUILD) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/scan_enable_paths.tcl > $(BUILD)/flow/scan_enable.log 2>&1 \
	  || { tail -5 $(BUILD)/flow/scan_enable.log; echo "scan-enable: failed, see $(BUILD)/flow/scan_enable.log"; exit 1; }
	@grep -E '^scan_en:' $(BUILD)/flow/scan_enable.log

# Drop of each slice placement, from the sign-off runs of release 1.5
.PHONY: drop
DROP_SLICE ?= $(BUILD)/signoff/search_slice_1.5
DROP_TOP   ?= $(BUILD)/signoff/mazurka_1.5
DROP_LIMITS ?= signoff/mazurka.limits.toml
drop:
	tclsh scripts/placement_drop.tcl $(DROP_SLICE) $(DROP_TOP) $(DROP_LIMITS)

# Whole sign-off of release 1.5: release 1.4 rebuilt and compared with its
# recorded files, both levels of release 1.5 built to GDS and signed off, the
# top's abstract compared with release 1.4's, then flat timing, the floorplan
# checks, the drop of each placement, the project's own checks on release
# 1.5's sources and netlists, the hold census and the area and power census
# against release 1.2's. The slice's sign-off runs beside the top's layout.
# It goes on past a failure and lists what failed.
#
# SIGNOFF_RELEASE=1 makes both sign-off runs release runs (--release: the
# release bars, with the lock judged and nothing open), so that a release run
# judges each level once. SIGNOFF_RECORD names the levels whose run writes its
# figures to runs/signoff.csv in place of comparing them (--record), which
# sign-off refuses in a release run.
# SIGNOFF_HANDOFF=1 writes the hand-off views and checks them beside the top's
# sign-off.
RELEASE_1.2_COMMIT := 7aa39da34f3a7ace16b69362ea12b7d96967872b
REFERENCE          := $(BUILD)/reference
REFERENCE_THREADS  := 8
SLICE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS   ?= 11
SIGNOFF_RELEASE    ?=
SIGNOFF_HANDOFF    ?=
SIGNOFF_RECORD     ?=
R15_SIGNOFF := $(BUILD)/signoff
CENSUS := $(BUILD)/census
SIGNOFF_FLAGS := $(if $(SIGNOFF_RELEASE),--release)
record_flag = $(if $(filter $(1),$(SIGNOFF_RECORD)),--record)
.PHONY: signoff reference abstract census
signoff:
	@failed=""; \
	step() { name=$$1; shift; echo "signoff: $$name"; start=$$SECONDS; \
	  if "$$@"; then echo "signoff: $$name passed ($$((SECONDS - start)) s)"; \
	  else echo "signoff: $$name FAILED ($$((SECONDS - start)) s)"; failed="$$failed $$name"; return 1; fi; }; \
	step release-1.4 $(MAKE) --no-print-directory release-1.4; \
	step slice-layout $(MAKE) --no-print-directory r15 R15_GOALS=slice-route; \
	mkdir -p $(R15_SIGNOFF); rm -f $(R15_SIGNOFF)/slice.failed; \
	( step slice-signoff signoff run signoff/search_slice_1.5.toml $(SIGNOFF_FLAGS) $(call record_flag,search_slice) -j $(SLICE_SIGNOFF_JOBS) --out $(R15_SIGNOFF)/search_slice_1.5 \
	    || echo slice-signoff > $(R15_SIGNOFF)/slice.failed ) & slice_run=$$!; \
	step top-layout $(MAKE) --no-print-directory r15 R15_GOALS="top-route $(R15)/mazurka/mazurka.lef"; \
	step abstract $(MAKE) --no-print-directory abstract; \
	wait $$slice_run; if [ -f $(R15_SIGNOFF)/slice.failed ]; then failed="$$failed slice-signoff"; fi; \
	rm -f $(R15_SIGNOFF)/handoff.failed; handoff_run=""; \
	if [ -n "$(SIGNOFF_HANDOFF)" ]; then \
	  ( step handoff $(MAKE) --no-print-directory handoff THREADS=2 || echo handoff >> $(R15_SIGNOFF)/handoff.failed; \
	    step handoff-check $(MAKE) --no-print-directory handoff-check THREADS=2 HANDOFF_JOBS=2 || echo handoff-check >> $(R15_SIGNOFF)/handoff.failed ) & \
	  handoff_run=$$!; \
	fi; \
	step top-signoff signoff run signoff/mazurka_1.5.toml $(SIGNOFF_FLAGS) $(call record_flag,mazurka) -j $(TOP_SIGNOFF_JOBS) --out $(R15_SIGNOFF)/mazurka_1.5; \
	if [ -n "$$handoff_run" ]; then wait $$handoff_run; fi; \
	if [ -f $(R15_SIGNOFF)/handoff.failed ]; then failed="$$failed $$(cat $(R15_SIGNOFF)/handoff.failed | tr '\n' ' ')"; fi; \
	step flat $(MAKE) --no-print-directory flat; \
	step slice-check $(MAKE) --no-print-directory r15 R15_GOALS=final-check-search_slice; \
	step top-check $(MAKE) --no-print-directory r15 R15_GOALS=final-check-mazurka; \
	step drop $(MAKE) --no-print-directory drop; \
	step verify $(MAKE) --no-print-directory r15 R15_GOALS=verify VERIFY_DESIGN=$(OB_SRC)/design.json; \
	step verify-counter-clear $(MAKE) --no-print-directory verify-counter-clear; \
	step hold-census $(MAKE) --no-print-directory r15 R15_GOALS=hold-census; \
	step census $(MAKE) --no-print-directory census; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Release 1.2 rebuilt at its own commit and compared with its recorded files,
# at the thread count that they were recorded at, outside make signoff
reference:
	scripts/build_at.sh $(RELEASE_1.2_COMMIT) $(REFERENCE) release-1.2 THREADS=$(REFERENCE_THREADS)

# The top of release 1.5 keeps release 1.4's abstract
abstract: $(R14)/mazurka/mazurka.lef $(R15)/mazurka/mazurka.lef
	@sha256sum $^
	@cmp $^ && echo "abstract: the top's LEF of release 1.5 equals release 1.4's"

# Release 1.4 rebuilt and compared with the files of its release run, which
# was built with THREADS=8
.PHONY: release-1.4 release-1.4-files
release-1.4:
	@$(MAKE) --no-print-directory r14 R14_GOALS="slice-route top-route $(R14)/mazurka/mazurka.lef"
	@$(MAKE) --no-print-directory release-1.4-files
release-1.4-files:
	@cd $(BUILD) && sha256sum -c $(HANDOFF_ROOT)/runs/release-1.4.sha256

# Release 1.5 rebuilt and compared with the files of its release run, which
# was built with THREADS=8
.PHONY: release-1.5 release-1.5-files
release-1.5:
	@$(MAKE) --no-print-directory r15 R15_GOALS="slice-route top-route $(R15)/mazurka/mazurka.lef"
	@$(MAKE) --no-print-directory release-1.5-files
release-1.5-files:
	@cd $(BUILD) && sha256sum -c $(HANDOFF_ROOT)/runs/release-1.5.sha256

# Area, power and hold cells of release 1.5 against release 1.2's census,
# from the sign-off runs of release 1.5: area at most 5% above, power
# reported with no bound, and release 1.2's hold targets
census:
	@mkdir -p $(CENSUS)
	$(PYTHON_EXE) scripts/breakdown.py table --level search_slice \
	  --instances $(R15_SIGNOFF)/search_slice_1.5/power/instances.tsv --report $(R15_SIGNOFF)/search_slice_1.5/report.json \
	  --netlist $(R15)/search_slice/final.v --run release-1.5 -o $(CENSUS)/search_slice-release-1.5.json
	$(PYTHON_EXE) scripts/breakdown.py table --level mazurka_1.5 \
	  --instances $(R15_SIGNOFF)/mazurka_1.5/power/instances.tsv --report $(R15_SIGNOFF)/mazurka_1.5/report.json \
	  --partition $(R15_SIGNOFF)/search_slice_1.5/report.json --netlist $(R15)/mazurka/final.v \
	  --liberty $(R15)/search_slice/search_slice_typical.lib --run release-1.5 -o $(CENSUS)/mazurka-release-1.5.json
	$(PYTHON_EXE) scripts/breakdown.py compare \
	  --before runs/census/search_slice-release-1.2.json runs/census/mazurka-release-1.2.json \
	  --after $(CENSUS)/search_slice-release-1.5.json $(CENSUS)/mazurka-release-1.5.json \
	  --area-pct -5 --no-power-target

# Floorplan and scan targets on a level's final layout
.PHONY: final-check-search_slice final-check-mazurka
final-check-search_slice: $(SLICE)/final.odb
	$(call check_level,search_slice,$(SLICE)/final.def)
final-check-mazurka: $(TOP)/final.odb
	$(call check_level,mazurka,$(TOP)/final.def)

# Pictures of the placed levels, without the supply straps
SLICE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_LEFS   := $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE)/search_slice.lef
define draw_level
	@PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_LEFS="$(4)" PICTURE_PIXELS=$(or $(5),1800) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl 2>&1 | grep -E '^picture:'
endef
picture: $(SLICE)/detail_place.odb $(TOP)/detail_place.odb
	$(call draw_level,search_slice,$(SLICE)/placed.def,$(BUILD)/search_slice_placed.png,$(SLICE_LEFS))
	$(call draw_level,mazurka,$(TOP)/placed.def,$(BUILD)/mazurka_placed.png,$(TOP_LEFS))

# Pictures of release 1.5's routed levels, small enough to commit
.PHONY: routed-picture
R15_TOP_LEFS := $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(R15)/search_slice/search_slice.lef
routed-picture: $(R15)/search_slice/final.odb $(R15)/mazurka/final.odb
	$(call draw_level,search_slice,$(R15)/search_slice/final.def,$(BUILD)/search_slice_1.5_routed.png,$(SLICE_LEFS),420)
	$(call draw_level,mazurka,$(R15)/mazurka/final.def,$(BUILD)/mazurka_1.5_routed.png,$(R15_TOP_LEFS),900)

# Protocol models of the cache, outside CI
model:
	sh model/murphi/run.sh

# What CI runs, in a fresh folder, going on past a failure. Each level's
# bench, mutants and coverage run beside the layout steps. The slice is
# placed and reported, which stops on gaps in the constraints, and its
# stitched global placement is proved against the RTL. The top is synthesized
# only, for its early sign-off.
CI_BUILD ?= $(BUILD)/ci_run
ci:
	@CI_BUILD=$(CI_BUILD) MAKE="$(MAKE)" scripts/ci.sh

# Parts of CI on the slice alone
.PHONY: ci-equiv ci-check
ci-equiv: $(SLICE)/scan_stitch.odb
	@rm -f $(SLICE)/equiv.ok
	$(call run_equiv,search_slice,clk,$(EQUIV_NETLIST))
ci-check: $(SLICE)/detail_place.odb
	$(call check_level,search_slice,$(SLICE)/placed.def)

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/flow $(BUILD)/flat $(HANDOFF)
