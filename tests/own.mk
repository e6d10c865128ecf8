# ============================================================================
# own.mk    Scan, four-state and target checks of the project
# ============================================================================

# Included by the top-level Makefile after the layout stages, whose PNR_DIR,
# PNR_RUN, SYN_NETLIST and THREADS it uses. Every check of a target runs even
# when an earlier one fails, and any failure fails the target.

OWN_DIR          := $(BUILD)/own
OWN_TIMEOUT      ?= 2400
OWN_TCL_RUN      ?= $(PNR_RUN)

# Inputs of each check, overridden once later stages exist
OWN_NETLIST      ?= $(PNR_DIR)/detail_place.v
OWN_CHAINS       ?= $(PNR_DIR)/scan_chains.txt
OWN_GATE_NETLIST ?= $(SYN_NETLIST)
OWN_START_DB     ?= $(PNR_DIR)/scan_swap.odb
OWN_CLOCK_DB     ?= $(PNR_DIR)/cts.odb
OWN_HOLD_DB      ?= $(OWN_CLOCK_DB)
OWN_LAST_DB      ?= $(PNR_DIR)/detail_place.odb
OWN_SDC          ?= constraints/func.sdc
# Extracted parasitics for the clock tree figures; empty times the tree on
# placement estimates
OWN_SPEF         ?=

# The tests break copies of the DEF written beside each database. A broken
# copy of a routed DEF can't be extracted, so the clock tree tests break the
# unrouted tree whatever layout the figures come from.
OWN_TEST_CLOCK_DB ?= $(PNR_DIR)/cts.odb
OWN_TEST_ENV = PNR_DIR=$(PNR_DIR) OWN_NETLIST=$(OWN_NETLIST) OWN_CHAINS=$(OWN_CHAINS) \
               TARGET_RUN='$(OWN_TCL_RUN)' TARGET_SDC=$(OWN_SDC) \
               OWN_CLOCK_DEF=$(OWN_TEST_CLOCK_DB:.odb=.def) OWN_HOLD_DEF=$(OWN_HOLD_DB:.odb=.def)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain of the stitched netlist, then broken chains that must fail
.PHONY: own-scan
own-scan: $(OWN_NETLIST)
	status=0; \
	timeout $(OWN_TIMEOUT) python3 tests/scan_shift_sim/scan_shift.py \
	  --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN_DIR)/scan_shift \
	  --threads $(THREADS) || status=1; \
	$(OWN_TEST_ENV) timeout $(OWN_TIMEOUT) python3 -m pytest -q tests/test_scan_shift.py || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The RTL and the synthesized netlist from unknown state, then broken RTL
# that must fail
.PHONY: own-fourstate
own-fourstate: $(OWN_GATE_NETLIST)
	status=0; \
	timeout $(OWN_TIMEOUT) python3 tests/four_state/four_state.py \
	  --work $(OWN_DIR)/four_state_rtl --threads $(THREADS) || status=1; \
	timeout $(OWN_TIMEOUT) python3 tests/four_state/four_state.py --netlist $(OWN_GATE_NETLIST) \
	  --work $(OWN_DIR)/four_state_netlist --threads $(THREADS) || status=1; \
	timeout $(OWN_TIMEOUT) python3 -m pytest -q tests/test_four_state.py || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Arguments: script, database, settings, log suffix
define own_target
	$(3) TARGET_INPUT=$(2) timeout $(OWN_TIMEOUT) $(OWN_TCL_RUN) tests/targets/$(1).tcl \
	  > $(OWN_DIR)/targets/$(1)$(4).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^Corner ' $(OWN_DIR)/targets/$(1)$(4).log || status=1;
endef

.PHONY: own-targets
own-targets: $(OWN_START_DB) $(OWN_CLOCK_DB) $(OWN_HOLD_DB) $(OWN_LAST_DB)
	@mkdir -p $(OWN_DIR)/targets
	@status=0; \
	$(call own_target,start_utilization,$(OWN_START_DB)) \
	$(call own_target,clock_tree,$(OWN_CLOCK_DB),TARGET_CORNER=SS TARGET_SDC=$(OWN_SDC) TARGET_SPEF=$(OWN_SPEF),_SS) \
	$(call own_target,clock_tree,$(OWN_CLOCK_DB),TARGET_CORNER=FF TARGET_SDC=$(OWN_SDC) TARGET_SPEF=$(OWN_SPEF),_FF) \
	$(call own_target,hold_buffers,$(OWN_HOLD_DB)) \
	$(call own_target,slvt_share,$(OWN_LAST_DB)) \
	$(OWN_TEST_ENV) timeout $(OWN_TIMEOUT) python3 -m pytest -q tests/test_targets.py || status=1; \
	exit $$status
