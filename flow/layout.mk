# ============================================================================
# layout.mk    Layout stages from floorplan to GDS, and sign-off
# ============================================================================

PNR_DIR      := $(BUILD)/pnr
PNR_TIMEOUT  ?= 3600
PNR_NETLIST  ?= $(SYN_NETLIST)
PNR_SDC      ?= $(FUNC_SDC)
PNR_SHIFT_SDC ?= $(SHIFT_SDC)
# The layout stages run on four threads unless told otherwise. Their results
# depend on the thread count, and the release 1.2 layout (run 025) is the one
# that four threads give; trial runs at four threads gave it too.
PNR_THREADS  ?= 4
# PNR_SPARES = 0 lays the design out without spare groups or spare clock
# gates: the baseline against which own-spares judges what the spares cost.
PNR_SPARES   ?= 1
PNR_COMMON   := flow/settings.tcl flow/common.tcl
OPENROAD     ?= openroad

# The place-and-route tool runs each stage script as OpenROAD would.
PNR_RUN      ?= $(PNR) -exit

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before it, so its stamp covers
# that database, its own script and the shared settings.
PNR_STAGES := floorplan scan_swap taps pdn global_place spare_congestion spares scan_stitch detail_place \
              cts cts_repair global_route detail_route eco eco_check

floorplan_inputs    := $(PNR_NETLIST) $(PNR_SDC) $(SDC_FILES) $(LEFS)
scan_swap_inputs    := $(PNR_DIR)/floorplan.odb
taps_inputs         := $(PNR_DIR)/scan_swap.odb
pdn_inputs          := $(PNR_DIR)/taps.odb
global_place_inputs := $(PNR_DIR)/pdn.odb $(PNR_SDC) $(SDC_FILES)
spare_congestion_inputs := $(PNR_DIR)/global_place.odb
spares_inputs       := $(PNR_DIR)/global_place.odb $(PNR_DIR)/reports/spare_congestion.txt \
                       flow/spare_plan.py
spares_values       := --value 'spares=$(PNR_SPARES)'
scan_stitch_inputs  := $(PNR_DIR)/spares.odb
detail_place_inputs := $(PNR_DIR)/scan_stitch.odb $(PNR_SDC) $(SDC_FILES)
cts_inputs          := $(PNR_DIR)/detail_place.odb $(PNR_SDC) $(SDC_FILES)
cts_repair_inputs   := $(PNR_DIR)/cts.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
global_route_inputs := $(PNR_DIR)/cts_repair.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
detail_route_inputs := $(PNR_DIR)/global_route.odb
eco_inputs          := $(PNR_DIR)/detail_route.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
eco_check_inputs    := $(PNR_DIR)/eco.odb flow/eco.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
finish_inputs       := $(PNR_DIR)/eco_check.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)

define pnr_stage
$(PNR_DIR)/$(1).sha256: FORCE $$($(1)_inputs)
	@$$(call content_stamp,$$@,flow/$(1).tcl $(PNR_COMMON) $$($(1)_inputs),$$($(1)_values))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout stage $(1)"
	@NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
	  PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_SPARES=$(PNR_SPARES) \
	  timeout $(PNR_TIMEOUT) $$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# The usage map of the routes without spares comes with their database.
$(PNR_DIR)/reports/spare_congestion.txt: $(PNR_DIR)/spare_congestion.odb ;

# Fill and the final views, written under the name final
$(PNR_DIR)/finish.sha256: FORCE $(finish_inputs)
	@$(call content_stamp,$@,flow/finish.tcl $(PNR_COMMON) $(finish_inputs))

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.sha256
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout stage finish"
	@SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
	  timeout $(PNR_TIMEOUT) $(PNR_RUN) flow/finish.tcl > $(PNR_DIR)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/finish.log; exit 1; }

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The cells stay instances of the libraries' own layouts. The fakeram
# macros have no layout and stay empty.
GDS_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	timeout 1800 klayout -zz -r flow/merge_gds.py \
	  -rd def=$(PNR_DIR)/final.def -rd gds=$@ -rd top=$(DESIGN) -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fake.*' \
	  > $(PNR_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/merge_gds.log; exit 1; }
	tail -n 1 $(PNR_DIR)/logs/merge_gds.log

# Written beside the database of their stage
$(PNR_DIR)/detail_place.def $(PNR_DIR)/detail_place.v: $(PNR_DIR)/detail_place.odb ;

.PHONY: floorplan global_place spares place cts route eco gds
floorplan:    $(PNR_DIR)/pdn.odb
global_place: $(PNR_DIR)/global_place.odb
spares:       $(PNR_DIR)/spares.odb
place:        $(PNR_DIR)/detail_place.odb
cts:          $(PNR_DIR)/cts_repair.odb
route:        $(PNR_DIR)/detail_route.odb
eco:          $(PNR_DIR)/eco_check.odb
gds:          $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The placed design against the floorplan and scan targets, then the same
# check on broken copies of it, each of which must fail
.PHONY: check-floorplan check-floorplan-tests
check-floorplan: $(PNR_DIR)/detail_place.def
	PNR_DIR=$(PNR_DIR) python3 tests/check_floorplan.py

check-floorplan-tests: $(PNR_DIR)/detail_place.def
	@$(own_needs_pytest)
	PNR_DIR=$(PNR_DIR) python3 -m pytest -q tests/test_check_floorplan.py

# Spare cells are highlighted wherever they stand.
$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* PICTURE_FILE=$@ PICTURE_MARK='spare_*' PNR_DIR=$(PNR_DIR) \
	  timeout 600 $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_$*.log; exit 1; }

# Routed wiring of the final layout
$(PNR_DIR)/final_wiring.png: $(PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=$@ PICTURE_WIRING=1 PNR_DIR=$(PNR_DIR) \
	  timeout 600 $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_final_wiring.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_final_wiring.log; exit 1; }

# Global-route congestion over the placed macros, from the gcell usage that
# the global route stage writes
$(PNR_DIR)/congestion.png: $(PNR_DIR)/global_route.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=global_route PICTURE_FILE=$@ PNR_DIR=$(PNR_DIR) \
	  timeout 600 $(OPENROAD) -threads 1 -exit flow/congestion_picture.tcl > $(PNR_DIR)/logs/picture_congestion.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_congestion.log; exit 1; }

.PHONY: pictures
pictures: $(PNR_DIR)/floorplan.png $(PNR_DIR)/detail_place.png $(PNR_DIR)/cts_repair.png \
          $(PNR_DIR)/final.png $(PNR_DIR)/final_wiring.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The full run goes on from a clean checkout to the GDS and then signs off
# whatever the layout holds, so that every miss shows in the report.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
# At about 115,000 cells a run with more than four jobs outgrows 48 GB.
SIGNOFF_JOBS ?= 4
# Further options of the full run, such as --record to renew
# runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
SLACK_OUT   ?= $(BUILD)/signoff/slack

# The own checks follow the sign-off, each in a make call of its own
# (own-checks), and the target scripts and their tests read the final layout.
# The spare power is judged at full load from the sign-off's power table and
# at idle and partial load from two power runs of their own, one at a time.
.PHONY: signoff signoff-slack
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(SYN_NETLIST)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks OWN_CLOCK_DB=$(PNR_DIR)/final.odb OWN_HOLD_DB=$(PNR_DIR)/final.odb \
	  OWN_LAST_DB=$(PNR_DIR)/final.odb OWN_SPEF=$(PNR_DIR)/final.spef || status=1; \
	$(MAKE) measure-power-idle || status=1; \
	$(MAKE) measure-power-partial || status=1; \
	$(MAKE) own-spare-power || status=1; \
	exit $$status

# Timing and electrical checks alone, between layouts
signoff-slack: $(PNR_DIR)/final.def $(SYN_NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(SLACK_OUT)

# The same netlist laid out without spares, and its cell area, from which
# the cell-area limit of own-spares is derived (tests/check_spares.py)
SPARE_BASELINE_DIR ?= $(BUILD)/pnr_bare
.PHONY: spare-baseline
spare-baseline:
	$(MAKE) $(SPARE_BASELINE_DIR)/final.def PNR_DIR=$(SPARE_BASELINE_DIR) PNR_SPARES=0
	$(MAKE) measure-area MEASURE_LAYOUT=$(SPARE_BASELINE_DIR) MEASURE_DIR=$(BUILD)/measure_bare

# ----------------------------------------------------------------------------
# Hand-over to the checks of the top level
# ----------------------------------------------------------------------------

# The taps have no Liberty view and no logic.
EQ_NETLIST       := $(PNR_DIR)/detail_place.v
EQ_SCAN          := 1
EQ_IGNORED_CELLS := TAPCELL_ASAP7_75t_R
EARLY_INPUT      := $(PNR_DIR)/detail_place.def

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR)
