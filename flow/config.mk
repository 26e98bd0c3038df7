# Design and kit settings of the flow

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Kit views: slow corner, LVT, RVT and SLVT
VT_TAGS        := L R SL
VT_NAMES       := LVT RVT SLVT
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_CELL_LIBS := $(foreach vt,$(VT_NAMES),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS_search_slice := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LIBS_mazurka      := $(MACRO_LIBS_search_slice) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Cells kept out of synthesis: flops without a scan twin, the scan flops, which
# replace the plain ones after the floorplan, and the smallest drive strengths
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*

# RTL of each level; the top takes the slice as a hardened block
RTL_LIB            := $(wildcard rtl/lib/*.sv)
RTL_SLICE_FILES    := $(RTL_LIB) $(wildcard rtl/slice/*.sv)
RTL_TOP_FILES      := $(RTL_SLICE_FILES) $(wildcard rtl/top/*.sv)
BLACKBOXES_mazurka := search_slice

# Releases 1.2 to 1.5 build both levels anew from patched sources, those of
# release 1.1, for release 1.4 those with the round-robin picks, and for
# release 1.5 those with the batch packer's pick by age as well
ifneq ($(filter 1.2 1.3 1.4 1.5,$(FLOW_RELEASE)),)
RELEASE_SRC        ?= $(BUILD)/eco/counter_clear/src
RTL_search_slice   ?= $(addprefix $(RELEASE_SRC)/,$(RTL_SLICE_FILES))
RTL_mazurka        ?= $(addprefix $(RELEASE_SRC)/,$(RTL_TOP_FILES))
# Registers that share an enable get a clock gate in synthesis
SYNTH_CLOCK_GATE   := ICGx3_ASAP7_75t_R
else
RTL_search_slice   ?= $(RTL_SLICE_FILES)
RTL_mazurka        ?= $(RTL_TOP_FILES)
endif

# Releases 1.4 and 1.5 are laid out with the settings of release 1.2
FLOW_SETTINGS = $(if $(filter 1.4 1.5,$(FLOW_RELEASE)),1.2,$(FLOW_RELEASE))
export FLOW_SETTINGS

# Release 1.3 is the 900 MHz speed grade, with functional constraints of its own
ifeq ($(FLOW_RELEASE),1.3)
SDC_GRADE := 900
endif
export SDC_GRADE
FUNC_SDC_search_slice := constraints/search_slice$(if $(SDC_GRADE),_$(SDC_GRADE))_func.sdc
FUNC_SDC_mazurka      := constraints/mazurka$(if $(SDC_GRADE),_$(SDC_GRADE))_func.sdc
SHIFT_SDC_search_slice := constraints/search_slice_shift.sdc
SHIFT_SDC_mazurka      := constraints/mazurka_shift.sdc
