# ============================================================================
# measure.mk    Area, hold cells and power of a layout, by class
# ============================================================================

# Included by the top-level Makefile after the layout stages. Every target
# reads a layout folder that MEASURE_LAYOUT names (final.def, final.odb,
# final.spef) and only reads it, so the same targets measure the release 1.1
# baseline and a new build:
#
#   make measure-area MEASURE_LAYOUT=DIR MEASURE_NETLIST='SYN.v [ECO_SYN.v]'
#   make measure-hold MEASURE_LAYOUT=DIR
#   make measure-power-idle MEASURE_LAYOUT=DIR      (a sign-off power run)
#   make measure-power-partial MEASURE_LAYOUT=DIR   (a sign-off power run)
#   make measure-power-full SIGNOFF_POWER=.../power/instances.tsv MEASURE_LAYOUT=DIR
#
# A layout that a functional ECO patched (release 1.1) keeps the cell names
# of the synthesis it was placed from, the 1.0 one (its build/syn), so that
# netlist comes first and the ECO's synthesis (build/eco/syn) second.
# Results go to MEASURE_DIR, one folder per target.

MEASURE_LAYOUT  ?= $(PNR_DIR)
MEASURE_NETLIST ?= $(SYN_NETLIST)
MEASURE_DIR     ?= $(BUILD)/measure
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 3600

# Stage DEFs around the layout's end-stage ECO (flow/eco.tcl), when the
# layout folder holds them
MEASURE_ECO_START ?= $(wildcard $(MEASURE_LAYOUT)/detail_route.def)
MEASURE_ECO_END   ?= $(wildcard $(MEASURE_LAYOUT)/eco_check.def)

# Sign-off power runs: the configuration names the workload by -D
# workload=RUN; at most four jobs, as for the full sign-off.
MEASURE_CONFIG       ?= signoff/$(DESIGN)_load.toml
MEASURE_JOBS         ?= 4
MEASURE_IDLE_RUN     ?= test=sync
MEASURE_PARTIAL_RUN  ?= test=schedule
SIGNOFF_POWER        ?=

measure_netlists = $(addprefix --netlist ,$(MEASURE_NETLIST))
measure_needs    = for file in $(1); do test -r "$$file" || { echo "ERROR: cannot read $$file"; exit 2; }; done

.PHONY: measure-area measure-hold measure-power-idle measure-power-partial measure-power-full measure-tests

measure-area:
	@mkdir -p $(MEASURE_DIR)/area
	@$(call measure_needs,$(MEASURE_LAYOUT)/final.def $(MEASURE_NETLIST))
	timeout $(MEASURE_TIMEOUT) python3 scripts/measure_area.py --def $(MEASURE_LAYOUT)/final.def $(measure_netlists) \
	  $(if $(and $(MEASURE_ECO_START),$(MEASURE_ECO_END)),--eco-start $(MEASURE_ECO_START) --eco-end $(MEASURE_ECO_END)) \
	  --out $(MEASURE_DIR)/area | tee $(MEASURE_DIR)/area/area.txt

# The hold script times every mode and corner in sessions of its own, one
# after the other, each on MEASURE_THREADS threads.
measure-hold: THREADS := $(MEASURE_THREADS)
measure-hold:
	@mkdir -p $(MEASURE_DIR)/hold
	@$(call measure_needs,$(MEASURE_LAYOUT)/final.odb $(MEASURE_LAYOUT)/final.spef)
	MEASURE_DB=$(MEASURE_LAYOUT)/final.odb MEASURE_SPEF=$(MEASURE_LAYOUT)/final.spef \
	  MEASURE_OUT=$(MEASURE_DIR)/hold MEASURE_THREADS=$(MEASURE_THREADS) \
	  MEASURE_FUNC_SDC=$(FUNC_SDC) MEASURE_SHIFT_SDC=$(SHIFT_SDC) \
	  timeout $(MEASURE_TIMEOUT) $(PNR_RUN) scripts/measure_hold.tcl > $(MEASURE_DIR)/hold/hold.log 2>&1 \
	  || { tail -n 20 $(MEASURE_DIR)/hold/hold.log; exit 1; }
	sed -n '/^Hold cells by/,$$p' $(MEASURE_DIR)/hold/hold.log | tee $(MEASURE_DIR)/hold/hold.txt

# Arguments: load name, bench run of the workload
define measure_power_run
	@mkdir -p $(MEASURE_DIR)
	@$(call measure_needs,$(MEASURE_LAYOUT)/final.def $(MEASURE_NETLIST))
	signoff run $(MEASURE_CONFIG) --only power -j $(MEASURE_JOBS) --out $(MEASURE_DIR)/power_$(1) \
	  -D layout=$(MEASURE_LAYOUT) -D load=$(1) -D workload=$(2)
	python3 scripts/measure_power.py --instances $(MEASURE_DIR)/power_$(1)/power/instances.tsv \
	  --def $(MEASURE_LAYOUT)/final.def $(measure_netlists) --label '$(1), $(2)' \
	  --out $(MEASURE_DIR)/power_$(1)/groups.json | tee $(MEASURE_DIR)/power_$(1)/groups.txt
endef

measure-power-idle:
	$(call measure_power_run,idle,$(MEASURE_IDLE_RUN))

measure-power-partial:
	$(call measure_power_run,partial,$(MEASURE_PARTIAL_RUN))

# Full load: the power table of the layout's own sign-off run
measure-power-full:
	@test -n "$(SIGNOFF_POWER)" || { echo "ERROR: name the sign-off power table in SIGNOFF_POWER"; exit 2; }
	@mkdir -p $(MEASURE_DIR)/power_full
	python3 scripts/measure_power.py --instances $(SIGNOFF_POWER) --def $(MEASURE_LAYOUT)/final.def \
	  $(measure_netlists) --label 'full, sign-off workload' \
	  --out $(MEASURE_DIR)/power_full/groups.json | tee $(MEASURE_DIR)/power_full/groups.txt

# Each script on broken inputs, where it must fail
measure-tests:
	@$(own_needs_pytest)
	MEASURE_TCL_RUN='$(PNR_RUN)' timeout $(MEASURE_TIMEOUT) python3 -m pytest -q tests/test_measure.py
