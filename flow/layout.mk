# ============================================================================
# layout.mk    Floorplan, power grid, scan and placement stages
# ============================================================================

PNR_DIR      := $(BUILD)/pnr
PNR_TIMEOUT  ?= 3600
PNR_NETLIST  ?= $(SYN_NETLIST)
PNR_SDC      ?= $(FUNC_SDC)
PNR_COMMON   := flow/settings.tcl flow/common.tcl
OPENROAD     ?= openroad

# The place-and-route tool runs each stage script as OpenROAD would.
PNR_RUN      ?= $(PNR) -exit

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before it, so its stamp covers
# that database, its own script and the shared settings.
PNR_STAGES := floorplan scan_swap taps pdn global_place scan_stitch detail_place

floorplan_inputs    := $(PNR_NETLIST) $(PNR_SDC) $(SDC_FILES) $(LEFS)
scan_swap_inputs    := $(PNR_DIR)/floorplan.odb
taps_inputs         := $(PNR_DIR)/scan_swap.odb
pdn_inputs          := $(PNR_DIR)/taps.odb
global_place_inputs := $(PNR_DIR)/pdn.odb $(PNR_SDC) $(SDC_FILES)
scan_stitch_inputs  := $(PNR_DIR)/global_place.odb
detail_place_inputs := $(PNR_DIR)/scan_stitch.odb $(PNR_SDC) $(SDC_FILES)

define pnr_stage
$(PNR_DIR)/$(1).sha256: FORCE $$($(1)_inputs)
	@$$(call content_stamp,$$@,flow/$(1).tcl $(PNR_COMMON) $$($(1)_inputs))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout stage $(1)"
	@NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) PNR_DIR=$(PNR_DIR) \
	  timeout $(PNR_TIMEOUT) $$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# Written beside the database of their stage
$(PNR_DIR)/detail_place.def $(PNR_DIR)/detail_place.v: $(PNR_DIR)/detail_place.odb ;

.PHONY: floorplan global_place place
floorplan:    $(PNR_DIR)/pdn.odb
global_place: $(PNR_DIR)/global_place.odb
place:        $(PNR_DIR)/detail_place.odb

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The placed design against the floorplan and scan targets, then the same
# check on broken copies of it, each of which must fail.
.PHONY: check-floorplan
check-floorplan: $(PNR_DIR)/detail_place.def
	PNR_DIR=$(PNR_DIR) python3 tests/check_floorplan.py
	PNR_DIR=$(PNR_DIR) python3 -m pytest -q tests/test_check_floorplan.py

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* PICTURE_FILE=$@ PNR_DIR=$(PNR_DIR) \
	  timeout 600 $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_$*.log; exit 1; }

.PHONY: pictures
pictures: $(PNR_DIR)/floorplan.png $(PNR_DIR)/detail_place.png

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
