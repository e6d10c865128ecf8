# ============================================================================
# Makefile    Build stages and checks of harmonium_tsb
# ============================================================================

# A stage runs again only when the content of its inputs changes, not their
# dates, because it depends on a stamp that scripts/hash_inputs.py rewrites
# only on such a change.

DESIGN      := harmonium_tsb
DESIGN_JSON ?= design.json
BUILD       := build
THREADS     ?= 4
NUM_QUEUES  ?=

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

# Rewrites $(1) when the content of the files $(2) changes, or a setting given
# in $(3) as --value 'NAME=VALUE'
content_stamp = python3 scripts/hash_inputs.py $(1) $(2) $(3)

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

design_field  = $(shell test -f $(DESIGN_JSON) && python3 scripts/design_json.py $(DESIGN_JSON) $(1))

RTL_FILES      := $(call design_field,files)
RTL_INCLUDE    := $(call design_field,inc)
RTL_DEFINES    := $(call design_field,defines)
CLOCKS         := $(call design_field,clocks)
SYN_PARAMETERS := $(if $(NUM_QUEUES),NUM_QUEUES=$(NUM_QUEUES))

FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/scan_shift.sdc
SDC_FILES      := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Threshold voltages for synthesis, slow corner only
SYN_VT       ?= RVT LVT
SRAM_MASTERS := fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64

CELL_LIBS    := $(foreach vt,$(SYN_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
# Layout repair may use every flavour, so equivalence reads them all
ALL_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS   := $(foreach master,$(SRAM_MASTERS),$(LIB_DIR)/$(master).lib)
LEFS         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(SYN_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
RC_FILE      := $(PLATFORM_DIR)/setRC.tcl

include tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN_DIR     := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(DESIGN).v
SYN_INPUTS  := $(RTL_FILES) $(RTL_INCLUDE) $(SDC_FILES) tools/synth.tcl \
               $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(RC_FILE)

.PHONY: synth
synth: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or empty"; exit 1; }
	@$(call content_stamp,$@,$(SYN_INPUTS),--value 'tool=$(SYNTH_VERSION)' --value 'files=$(RTL_FILES)' --value 'parameters=$(SYN_PARAMETERS)' --value 'defines=$(RTL_DEFINES)')

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	$(synth_recipe)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages (floorplan, place and later) come from flow/layout.mk. It
# may set EQ_NETLIST to the last netlist of the flow, EQ_SCAN to 1 once the
# chains are stitched, EQ_IGNORED_CELLS to physical cells that netlist holds
# without a Liberty view, and EARLY_INPUT to the placed DEF.
EQ_NETLIST       ?= $(SYN_NETLIST)
EQ_SCAN          ?=
EQ_IGNORED_CELLS ?=
EARLY_INPUT      ?= $(SYN_NETLIST)

-include flow/layout.mk
-include flow/handoff.mk
-include tests/own.mk
-include scripts/measure.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Equivalence of the last flow netlist with the RTL. Only a proof passes.
.PHONY: equiv
equiv: $(EQ_NETLIST) $(SYN_NETLIST)
	@test -n "$(CLOCKS)" || { echo "no clocks in $(DESIGN_JSON)"; exit 1; }
	$(equiv_recipe)

# Constraints and taps before routing
.PHONY: early
early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

# Sign-off groups that need only the sources
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: rtl-signoff
rtl-signoff:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF_GROUPS)

# Every landing: the source checks, the flow through placement with the
# equivalence of its netlist, the early sign-off run, the floorplan targets
# and the write-port check of the synthesis
.PHONY: ci
ci: rtl-signoff model-tests equiv early ci-own

# Each own check of a landing runs in a make call of its own. A check whose
# miss stands in signoff/pending under its name is reported as open and lets
# the run go on. Any other miss, or a check that cannot run, fails it.
CI_OWN_CHECKS ?= check-floorplan check-floorplan-tests own-scan own-scan-tests \
                 own-fourstate own-fourstate-tests own-write-port own-write-port-tests \
                 bench-queues8

.PHONY: ci-own
ci-own:
	$(own_checks) --pending signoff/pending $(CI_OWN_CHECKS)

# Reference model and own check scripts, after the placed design exists
.PHONY: model-tests
model-tests:
	python3 -m pytest -q tests/test_model.py

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(SYN_DIR) $(BUILD)/eq
