# Patched copies of the frozen sources

# Release 1.1: the counter clear
ECO         := $(BUILD)/eco/counter_clear
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/counter_clear/rtl.patch eco/counter_clear/tb.patch
ECO_FROZEN  := design.json $(RTL_TOP_FILES) $(wildcard tb/*.sv tb/models/*.sv)
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_TOP_FILES))

# Copy the frozen sources and apply the patches
STAMP_eco_counter_clear_sources = $(ECO_FROZEN) $(ECO_PATCHES) scripts/eco_design.py flow/sources.mk
$(ECO_SRC)/design.json: $(ECO)/sources.inputs
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) --period-ns 1.111 --sdc constraints/mazurka_900_func.sdc \
	  > $(ECO_SRC)/design_900.json
	@$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) > $@
	@echo "eco: patched sources in $(ECO_SRC)"
$(ECO_RTL) $(ECO_SRC)/design_900.json: $(ECO_SRC)/design.json ;
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

# Release 1.4: release 1.1's sources with the round-robin picks
RR          := $(BUILD)/round_robin
RR_SRC      := $(RR)/src
RR_PATCHES  ?= $(ECO_PATCHES) eco/round_robin/rtl.patch eco/round_robin/tb.patch
RR_FROZEN   := $(ECO_FROZEN) designs/search_slice.json

# Copy the frozen sources, apply the patches in order, and describe each level
# of the copy
STAMP_round_robin_sources = $(RR_FROZEN) $(RR_PATCHES) scripts/eco_design.py flow/sources.mk
$(RR_SRC)/design.json: $(RR)/sources.inputs
	@rm -rf $(RR_SRC); mkdir -p $(RR_SRC)/frozen
	@tar cf - $(RR_FROZEN) | tar xf - -C $(RR_SRC)/frozen
	@for patch in $(RR_PATCHES); do patch -s -p1 -d $(RR_SRC)/frozen < $$patch || exit 1; done
	@mv $(RR_SRC)/frozen/* $(RR_SRC)/ && rmdir $(RR_SRC)/frozen
	@mv $(RR_SRC)/design.json $(RR_SRC)/design.patched.json
	@mv $(RR_SRC)/designs/search_slice.json $(RR_SRC)/designs/search_slice.patched.json
	@$(PYTHON_EXE) scripts/eco_design.py $(RR_SRC)/designs/search_slice.patched.json $(RR_SRC) > $(RR_SRC)/designs/search_slice.json
	@$(PYTHON_EXE) scripts/eco_design.py $(RR_SRC)/design.patched.json $(RR_SRC) > $@
	@echo "sources: release 1.4 in $(RR_SRC)"

# The counter clear's faults, for patching this copy in place of release 1.1's
RR_FAULTS := $(patsubst eco/counter_clear/faults/%,$(RR)/faults/%,$(wildcard eco/counter_clear/faults/*.patch))
$(RR)/faults/%.patch: eco/counter_clear/faults/%.patch
	@mkdir -p $(dir $@)
	@sed 's|build/eco/counter_clear/src/|$(RR_SRC)/|' $< > $@

.PHONY: rr-sources
rr-sources: $(RR_SRC)/design.json $(RR_FAULTS)

# Release 1.5: release 1.4's sources with the batch packer's pick by age
OB          := $(BUILD)/oldest_batch
OB_SRC      := $(OB)/src
OB_PATCHES  ?= $(RR_PATCHES) eco/oldest_batch/rtl.patch eco/oldest_batch/tb.patch eco/oldest_batch/tb_clear.patch

# Copy the frozen sources, apply the patches in order, and describe each level
# of the copy
STAMP_oldest_batch_sources = $(RR_FROZEN) $(OB_PATCHES) scripts/eco_design.py flow/sources.mk
$(OB_SRC)/design.json: $(OB)/sources.inputs
	@rm -rf $(OB_SRC); mkdir -p $(OB_SRC)/frozen
	@tar cf - $(RR_FROZEN) | tar xf - -C $(OB_SRC)/frozen
	@for patch in $(OB_PATCHES); do patch -s -p1 -d $(OB_SRC)/frozen < $$patch || exit 1; done
	@mv $(OB_SRC)/frozen/* $(OB_SRC)/ && rmdir $(OB_SRC)/frozen
	@mv $(OB_SRC)/design.json $(OB_SRC)/design.patched.json
	@mv $(OB_SRC)/designs/search_slice.json $(OB_SRC)/designs/search_slice.patched.json
	@$(PYTHON_EXE) scripts/eco_design.py $(OB_SRC)/designs/search_slice.patched.json $(OB_SRC) > $(OB_SRC)/designs/search_slice.json
	@$(PYTHON_EXE) scripts/eco_design.py $(OB_SRC)/design.patched.json $(OB_SRC) > $@
	@echo "sources: release 1.5 in $(OB_SRC)"

# The counter clear's faults, for patching this copy
OB_FAULTS := $(patsubst eco/counter_clear/faults/%,$(OB)/faults/%,$(wildcard eco/counter_clear/faults/*.patch))
$(OB)/faults/%.patch: eco/counter_clear/faults/%.patch
	@mkdir -p $(dir $@)
	@sed 's|build/eco/counter_clear/src/|$(OB_SRC)/|' $< > $@

# Release 1.4's own faults, for patching this copy
OB_RR_FAULTS := $(patsubst eco/round_robin/faults/%,$(OB)/faults/%,$(wildcard eco/round_robin/faults/*.patch))
$(OB)/faults/%.patch: eco/round_robin/faults/%.patch
	@mkdir -p $(dir $@)
	@sed 's|build/round_robin/src/|$(OB_SRC)/|' $< > $@

.PHONY: r15-sources
r15-sources: $(OB_SRC)/design.json $(OB_FAULTS) $(OB_RR_FAULTS)

# Full counters and the exact cycle of a clear, on the patched RTL of release
# 1.5 and on its final netlist
.PHONY: verify-counter-clear
CLEAR_DESIGN  ?= $(OB_SRC)/design.json
CLEAR_NETLIST ?= $(BUILD)/r15/mazurka/final.v
verify-counter-clear: $(CLEAR_DESIGN) $(CLEAR_NETLIST)
	SIM="$(SIM_RUN)" THREADS=$(THREADS) VERIFY_OUT=$(BUILD)/verif/clear_rtl \
	  eco/counter_clear/verify_clear.sh RTL $(CLEAR_DESIGN)
	SIM="$(SIM_RUN)" THREADS=$(THREADS) VERIFY_OUT=$(BUILD)/verif/clear_netlist \
	  eco/counter_clear/verify_clear.sh NETLIST $(CLEAR_NETLIST) $(CLEAR_DESIGN)
