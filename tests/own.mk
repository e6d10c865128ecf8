# ============================================================================
# own.mk    Own checks of the project and their summary
# ============================================================================

# Included by the top-level Makefile after the layout stages, whose PNR_DIR,
# PNR_RUN, SYN_NETLIST and THREADS it uses. Each check has a target of its
# own, and the failing-input tests of a check a second one (CHECK-tests).
# Every part of a target runs even when an earlier one fails, and any failure
# fails the target. own-checks runs each target in a make call of its own and
# ends with a summary.

OWN_DIR          := $(BUILD)/own
OWN_TIMEOUT      ?= 2400
OWN_TCL_RUN      ?= $(PNR_RUN)

# Inputs of each check, overridden once later stages exist
OWN_NETLIST      ?= $(PNR_DIR)/detail_place.v
OWN_CHAINS       ?= $(PNR_DIR)/scan_chains.txt
OWN_GATE_NETLIST ?= $(SYN_NETLIST)
OWN_DESIGN_JSON  ?= design.json
OWN_START_DB     ?= $(PNR_DIR)/scan_swap.odb
OWN_SPARES_DB    ?= $(PNR_DIR)/spares.odb
OWN_CLOCK_DB     ?= $(PNR_DIR)/cts.odb
OWN_HOLD_DB      ?= $(OWN_CLOCK_DB)
OWN_LAST_DB      ?= $(PNR_DIR)/detail_place.odb
OWN_SDC          ?= constraints/func.sdc
# Extracted parasitics for the clock tree figures; empty times the tree on
# placement estimates
OWN_SPEF         ?=
# The netlist that must keep the core reset off the stream table write
# port, and the netlist with the word select reset on which it must fail
OWN_WRITE_PORT_NETLIST ?= $(SYN_NETLIST)
OWN_WRITE_PORT_FAILING ?= $(WRITE_PORT_CASE_NETLIST)
OWN_WRITE_PORT_FAILING_TOP ?= $(WRITE_PORT_CASE_TOP)

# The tests break copies of the DEF written beside each database. A broken
# copy of a routed DEF can't be extracted, so the clock tree tests break the
# unrouted tree whatever layout the figures come from.
OWN_TEST_CLOCK_DB ?= $(PNR_DIR)/cts.odb
OWN_TEST_ENV = PNR_DIR=$(PNR_DIR) OWN_NETLIST=$(OWN_NETLIST) OWN_CHAINS=$(OWN_CHAINS) \
               TARGET_RUN='$(OWN_TCL_RUN)' TARGET_SDC=$(OWN_SDC) \
               OWN_CLOCK_DEF=$(OWN_TEST_CLOCK_DB:.odb=.def) OWN_HOLD_DEF=$(OWN_HOLD_DB:.odb=.def) \
               WRITE_PORT_FAILING=$(OWN_WRITE_PORT_FAILING) WRITE_PORT_FAILING_TOP=$(OWN_WRITE_PORT_FAILING_TOP)

# A check that cannot start says so in a line "NOT RUN: reason", which the
# summary reports instead of a failure of the check itself.
own_needs_pytest  = python3 -c 'import pytest' 2> /dev/null || { echo "NOT RUN: python3 has no pytest module"; exit 1; }
own_needs_command = command -v $(1) > /dev/null || { echo "NOT RUN: no command $(1)"; exit 1; }
own_pytest        = $(OWN_TEST_ENV) timeout $(OWN_TIMEOUT) python3 -m pytest -q

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

OWN_CHECKS ?= own-scan own-scan-tests own-fourstate own-fourstate-tests \
              own-targets own-targets-tests own-write-port own-write-port-tests \
              own-spares own-spares-tests bench-queues8 bench-queue-counts
own_checks  = python3 scripts/own_checks.py --make '$(MAKE)' --logs $(OWN_DIR)/logs

# Settings given to this call reach every check through make's own flags.
.PHONY: own-checks
own-checks:
	$(own_checks) $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain of the stitched netlist
.PHONY: own-scan own-scan-tests
own-scan: $(OWN_NETLIST)
	timeout $(OWN_TIMEOUT) python3 tests/scan_shift_sim/scan_shift.py \
	  --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN_DIR)/scan_shift \
	  --threads $(THREADS)

# Broken chains that must fail
own-scan-tests: $(OWN_NETLIST)
	@$(own_needs_pytest)
	$(own_pytest) tests/test_scan_shift.py

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The RTL and the synthesized netlist from unknown state
.PHONY: own-fourstate own-fourstate-tests
own-fourstate: $(OWN_GATE_NETLIST)
	status=0; \
	timeout $(OWN_TIMEOUT) python3 tests/four_state/four_state.py --design $(OWN_DESIGN_JSON) \
	  --work $(OWN_DIR)/four_state_rtl --threads $(THREADS) || status=1; \
	timeout $(OWN_TIMEOUT) python3 tests/four_state/four_state.py --design $(OWN_DESIGN_JSON) \
	  --core-fall --work $(OWN_DIR)/four_state_core_fall --threads $(THREADS) || status=1; \
	timeout $(OWN_TIMEOUT) python3 tests/four_state/four_state.py --design $(OWN_DESIGN_JSON) \
	  --netlist $(OWN_GATE_NETLIST) --work $(OWN_DIR)/four_state_netlist --threads $(THREADS) || status=1; \
	exit $$status

# Broken RTL that must fail
own-fourstate-tests:
	@$(own_needs_pytest)
	$(own_pytest) tests/test_four_state.py

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Arguments: script, database, settings, log suffix
define own_target
	$(3) TARGET_INPUT=$(2) timeout $(OWN_TIMEOUT) $(OWN_TCL_RUN) tests/targets/$(1).tcl \
	  > $(OWN_DIR)/targets/$(1)$(4).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^Corner ' $(OWN_DIR)/targets/$(1)$(4).log || status=1;
endef

OWN_TARGET_DBS := $(OWN_START_DB) $(OWN_SPARES_DB) $(OWN_CLOCK_DB) $(OWN_HOLD_DB) $(OWN_LAST_DB)

.PHONY: own-targets own-targets-tests
own-targets: $(OWN_TARGET_DBS)
	@$(call own_needs_command,$(firstword $(OWN_TCL_RUN)))
	@mkdir -p $(OWN_DIR)/targets
	@status=0; \
	$(call own_target,start_utilization,$(OWN_START_DB)) \
	$(call own_target,start_utilization,$(OWN_SPARES_DB),,_spares) \
	$(call own_target,clock_tree,$(OWN_CLOCK_DB),TARGET_CORNER=SS TARGET_SDC=$(OWN_SDC) TARGET_SPEF=$(OWN_SPEF),_SS) \
	$(call own_target,clock_tree,$(OWN_CLOCK_DB),TARGET_CORNER=FF TARGET_SDC=$(OWN_SDC) TARGET_SPEF=$(OWN_SPEF),_FF) \
	$(call own_target,hold_buffers,$(OWN_HOLD_DB)) \
	$(call own_target,slvt_share,$(OWN_LAST_DB)) \
	exit $$status

# Broken and unsuitable layouts that must fail
own-targets-tests: $(OWN_TARGET_DBS)
	@$(own_needs_pytest)
	@$(call own_needs_command,$(firstword $(OWN_TCL_RUN)))
	$(own_pytest) tests/test_targets.py

# ----------------------------------------------------------------------------
# Write-port failing input
# ----------------------------------------------------------------------------

# The word select reset of release 1.0 is patched back into a copy of the
# filter, which is synthesized with the core reset synchronizer alone. That
# keeps the instance names of the full design at a tenth of its synthesis
# time, which every landing pays.
WRITE_PORT_CASE      := tests/cases/write_port_reset
WRITE_PORT_CASE_DIR  := $(OWN_DIR)/write_port_case
WRITE_PORT_CASE_SRC  := $(WRITE_PORT_CASE_DIR)/src
WRITE_PORT_CASE_TOP  := rx_filter_top
WRITE_PORT_CASE_RTL  := rtl/reset_sync.sv rtl/sram_128x64_2p.sv rtl/clock_gate.sv \
                        $(WRITE_PORT_CASE_SRC)/rtl/rx_filter.sv $(WRITE_PORT_CASE)/$(WRITE_PORT_CASE_TOP).sv
WRITE_PORT_CASE_SDC  := $(WRITE_PORT_CASE)/$(WRITE_PORT_CASE_TOP).sdc
WRITE_PORT_CASE_SYN  := $(WRITE_PORT_CASE_DIR)/syn
WRITE_PORT_CASE_NETLIST := $(WRITE_PORT_CASE_SYN)/$(WRITE_PORT_CASE_TOP).v

$(WRITE_PORT_CASE_DIR)/src.sha256: FORCE
	@mkdir -p $(WRITE_PORT_CASE_DIR)
	@$(call content_stamp,$@,rtl/rx_filter.sv $(WRITE_PORT_CASE)/word_select_reset.patch)

# No fuzz, so that a patch that no longer fits the filter stops the build
$(WRITE_PORT_CASE_SRC)/rtl/rx_filter.sv: $(WRITE_PORT_CASE_DIR)/src.sha256
	rm -rf $(WRITE_PORT_CASE_SRC)
	mkdir -p $(WRITE_PORT_CASE_SRC)/rtl
	cp rtl/rx_filter.sv $(WRITE_PORT_CASE_SRC)/rtl/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(WRITE_PORT_CASE_SRC) < $(WRITE_PORT_CASE)/word_select_reset.patch

$(WRITE_PORT_CASE_SYN)/inputs.sha256: $(WRITE_PORT_CASE_SRC)/rtl/rx_filter.sv FORCE
	@mkdir -p $(WRITE_PORT_CASE_SYN)
	@$(call content_stamp,$@,$(WRITE_PORT_CASE_RTL) $(WRITE_PORT_CASE_SDC) $(filter-out $(RTL_FILES) $(SDC_FILES),$(SYN_INPUTS)),--value 'tool=$(SYNTH_VERSION)' --value 'top=$(WRITE_PORT_CASE_TOP)' --value 'files=$(WRITE_PORT_CASE_RTL)' --value 'defines=$(RTL_DEFINES)')

# The main synthesis settings, with the case's top, files and constraints
$(WRITE_PORT_CASE_NETLIST): DESIGN         := $(WRITE_PORT_CASE_TOP)
$(WRITE_PORT_CASE_NETLIST): SYN_DIR        := $(WRITE_PORT_CASE_SYN)
$(WRITE_PORT_CASE_NETLIST): SYN_NETLIST    := $(WRITE_PORT_CASE_NETLIST)
$(WRITE_PORT_CASE_NETLIST): RTL_FILES      := $(WRITE_PORT_CASE_RTL)
$(WRITE_PORT_CASE_NETLIST): RTL_INCLUDE    :=
$(WRITE_PORT_CASE_NETLIST): SYN_PARAMETERS :=
$(WRITE_PORT_CASE_NETLIST): FUNC_SDC       := $(WRITE_PORT_CASE_SDC)
$(WRITE_PORT_CASE_NETLIST): $(WRITE_PORT_CASE_SYN)/inputs.sha256
	$(synth_recipe)

.PHONY: write-port-case
write-port-case: $(WRITE_PORT_CASE_NETLIST)

# ----------------------------------------------------------------------------
# Stream table write port
# ----------------------------------------------------------------------------

# Design review finding R21: no register of the write port but its enable
# may take the core reset.
.PHONY: own-write-port own-write-port-tests
own-write-port: $(OWN_WRITE_PORT_NETLIST)
	@$(call own_needs_command,$(firstword $(OWN_TCL_RUN)))
	@mkdir -p $(OWN_DIR)/write_port
	@status=0; \
	WRITE_PORT_NETLIST=$(OWN_WRITE_PORT_NETLIST) timeout $(OWN_TIMEOUT) $(OWN_TCL_RUN) \
	  tests/write_port_reset.tcl > $(OWN_DIR)/write_port/check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^(Stream table|Core reset):' $(OWN_DIR)/write_port/check.log || status=1; \
	exit $$status

# The word select reset netlist, and copies of it with the reset cut
own-write-port-tests: $(OWN_WRITE_PORT_FAILING)
	@$(own_needs_pytest)
	@$(call own_needs_command,$(firstword $(OWN_TCL_RUN)))
	@echo "Failing input: $(OWN_WRITE_PORT_FAILING) (top $(OWN_WRITE_PORT_FAILING_TOP))"
	$(own_pytest) tests/test_write_port_reset.py

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The cell-area limit is 1% above the 16,189.0 um2 of the same netlist laid
# out without spares (make spare-baseline, run 036).
OWN_SPARE_DEF       ?= $(PNR_DIR)/final.def
OWN_SPARE_AREA_MAX  ?= 16350.9
OWN_SPARE_POWER_MAX ?= 40
OWN_SPARE_POWER     ?= full=$(SIGNOFF_OUT)/power/instances.tsv \
                       idle=$(MEASURE_DIR)/power_idle/groups.json \
                       partial=$(MEASURE_DIR)/power_partial/groups.json

# Groups, reach, ties, clocks and chains of the spares
.PHONY: own-spares own-spares-tests own-spare-power
own-spares: $(OWN_SPARE_DEF) $(OWN_CHAINS)
	timeout $(OWN_TIMEOUT) python3 tests/check_spares.py --def $(OWN_SPARE_DEF) --chains $(OWN_CHAINS) \
	  --cell-area-max $(OWN_SPARE_AREA_MAX)

# Broken copies of a synthetic layout and of the real one, broken power figures
own-spares-tests: $(OWN_SPARE_DEF) $(OWN_CHAINS)
	@$(own_needs_pytest)
	OWN_SPARE_DEF=$(OWN_SPARE_DEF) $(own_pytest) tests/test_check_spares.py tests/test_check_spare_power.py

# Spare power of each load. The power runs are not started from here, because
# each is a sign-off run of its own.
own-spare-power:
	@for load in $(OWN_SPARE_POWER); do \
	  test -r "$${load#*=}" || { echo "NOT RUN: no $${load#*=}"; exit 1; }; \
	done
	timeout $(OWN_TIMEOUT) python3 tests/check_spare_power.py --max $(OWN_SPARE_POWER_MAX) $(OWN_SPARE_POWER)

# ----------------------------------------------------------------------------
# Testbench at other queue counts and seeds
# ----------------------------------------------------------------------------

# The sign-off bench keeps the design's queue count, so the transmit tests
# run at the other counts in builds of their own
.PHONY: bench-queues8 bench-queue-counts
bench-queues8:
	QUEUES=8 tests/queue_counts/run_queues.sh

# Five seeds at every count from 4 to 8, and seed 18, whose traffic stores a
# pair in the cycle of the first read of a frame that starts from its residue
QUEUE_SEEDS ?= 1 2 3 4 5 18
# Further runs as count:test:seed. At five queues seed 132 fills the row
# write queue to its bound, and at eight queues seed 31 owes the reader half
# rows of many queues and seed 23 rolls back over a residue whose row load is
# on its way. At seven queues cut_chain_rows completes rows of frames cut by
# the next sop faster than the write edges can take them.
QUEUE_CASES ?= 5:pad_tail_random:132 8:pad_removed_random:31 8:pad_removed_random:23 \
               7:cut_chain_rows:1
bench-queue-counts:
	status=0; \
	for queues in 4 5 6 7 8; do \
	  echo "NUM_QUEUES $$queues"; \
	  QUEUES=$$queues SEEDS='$(QUEUE_SEEDS)' tests/queue_counts/run_queues.sh || status=1; \
	  for case in $(QUEUE_CASES); do \
	    IFS=: read count test seed <<< "$$case"; \
	    [ "$$count" = "$$queues" ] || continue; \
	    QUEUES=$$queues SEEDS=$$seed tests/queue_counts/run_queues.sh $$test || status=1; \
	  done; \
	done; \
	exit $$status
