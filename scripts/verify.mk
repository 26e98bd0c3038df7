# Project checks beyond sign-off
#
# Include this file after tools/tools.mk, which gives the simulation command.

# Design description of the RTL that the budget, RTL reset and BIST checks run:
# a release build gives its patched copy's, whose file names point into the copy
VERIFY_DESIGN        ?= design.json
VERIFY_SLICE_NETLIST ?= $(BUILD)/search_slice/final.v
VERIFY_TOP_NETLIST   ?= $(BUILD)/mazurka/final.v
VERIFY_OUT           ?= $(BUILD)/verif
VERIFY_CHECKS        := budgets reset bist scan

# Give each check its command, with the simulator from the tool include
VERIFY_ENV = SIM="$(SIM_RUN)" THREADS=$(THREADS) BUILD=$(BUILD) VERIFY_OUT=$(VERIFY_OUT)/$(1)
VERIFY_budgets = $(call VERIFY_ENV,budgets) VERIFY_DESIGN=$(VERIFY_DESIGN) scripts/verify_budgets.sh
VERIFY_reset   = $(call VERIFY_ENV,reset) scripts/verify_reset.sh rtl $(VERIFY_DESIGN) \
                 && $(call VERIFY_ENV,reset) scripts/verify_reset.sh netlist $(VERIFY_SLICE_NETLIST) $(VERIFY_TOP_NETLIST)
VERIFY_bist    = $(call VERIFY_ENV,bist) VERIFY_DESIGN=$(VERIFY_DESIGN) scripts/verify_bist.sh $(VERIFY_SLICE_NETLIST) $(VERIFY_TOP_NETLIST)
VERIFY_scan    = $(call VERIFY_ENV,scan) scripts/verify_scan.sh $(VERIFY_SLICE_NETLIST) $(VERIFY_TOP_NETLIST)

.PHONY: verify $(addprefix verify-,$(VERIFY_CHECKS))

$(addprefix verify-,$(VERIFY_CHECKS)): verify-%:
	$(VERIFY_$*)

# Run every check, going on past a failure
verify:
	@failed=""; \
	$(foreach check,$(VERIFY_CHECKS),echo "verify: $(check)"; $(VERIFY_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "verify: failed:$$failed"; echo "FAIL"; exit 1; fi; \
	echo "verify: every check passed"; echo "PASS"
