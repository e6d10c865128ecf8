# ============================================================================
# handoff.mk    Views of the routed block for chip integration
# ============================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(BUILD)/handoff_work
HANDOFF_TIMEOUT   ?= 1800
HANDOFF_MODES     := func scan_shift
HANDOFF_CORNERS   := ss tt ff
HANDOFF_REFERENCE := $(HANDOFF_WORK)/reference

HANDOFF_MODELS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_REFERENCES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_REFERENCE)/$(mode)_$(corner).txt))
HANDOFF_SPARES     := $(HANDOFF_DIR)/$(DESIGN)_spares.tsv
HANDOFF_VIEWS      := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef) $(HANDOFF_MODELS) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc) $(HANDOFF_SPARES)

# Libraries of the check's own timing sessions, at the slow corner
HANDOFF_LIBERTY := $(ALL_CELL_LIBS) $(MACRO_LIBS)

# Arguments: view, settings
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@echo "hand-off view $(1)"
	@$(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(THREADS) \
	  timeout $(HANDOFF_TIMEOUT) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# Drops every set_driving_cell command, with its continuation lines
drop_driving_cells = awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }'

# ----------------------------------------------------------------------------
# Copies of the routed block
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The SPEF comes from the finish stage with its database but has no rule of
# its own, so the copy follows the database.
$(HANDOFF_DIR)/$(DESIGN).spef: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	@test -s $(PNR_DIR)/final.spef || { echo "$(PNR_DIR)/final.spef is missing"; exit 1; }
	cp $(PNR_DIR)/final.spef $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both modes are read at every hand-off corner and written back by the timer
# with each value resolved, so that no file outside the hand-off is needed.
$(HANDOFF_WORK)/sdc.ok: $(PNR_DIR)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(SDC_FILES) \
                        flow/handoff.tcl $(PNR_COMMON)
	@rm -f $@
	@test -s $(PNR_DIR)/final.spef || { echo "$(PNR_DIR)/final.spef is missing"; exit 1; }
	$(call handoff_session,sdc,SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC))
	grep '^SLACK' $(HANDOFF_WORK)/logs/sdc.log > $(HANDOFF_WORK)/sdc_slack.txt
	touch $@

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/sdc.ok
	test -s $@

# The written files read in place of the sources must give the same slack
# in every scene.
$(HANDOFF_WORK)/constraints.ok: $(HANDOFF_WORK)/sdc.ok
	@rm -f $@
	$(call handoff_session,constraints,SDC_FILE=$(HANDOFF_DIR)/func.sdc SHIFT_SDC_FILE=$(HANDOFF_DIR)/scan_shift.sdc)
	grep '^SLACK' $(HANDOFF_WORK)/logs/constraints.log > $(HANDOFF_WORK)/constraints_slack.txt
	diff $(HANDOFF_WORK)/sdc_slack.txt $(HANDOFF_WORK)/constraints_slack.txt
	cat $(HANDOFF_WORK)/constraints_slack.txt
	touch $@

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).lef: $(PNR_DIR)/final.odb flow/handoff.tcl $(PNR_COMMON)
	$(call handoff_session,abstract)
	test -s $@

# The models read the hand-off constraints without their driving cells.
$(HANDOFF_WORK)/model_sdc/%.sdc: $(HANDOFF_DIR)/%.sdc
	@mkdir -p $(@D)
	$(drop_driving_cells) $< > $@
	! grep -n 'set_driving_cell' $@

# The references read the source constraints, also without driving cells.
$(HANDOFF_WORK)/reference_sdc/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	$(drop_driving_cells) $< > $@
	! grep -n 'set_driving_cell' $@

$(HANDOFF_WORK)/reference_sdc/%.sdc: constraints/%.sdc $(HANDOFF_WORK)/reference_sdc/common.sdc
	cp $< $@

# Each model and the block's own port timing that it is checked against, a
# mode at one corner in each session
define handoff_mode_corner
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib: $(PNR_DIR)/final.odb $(HANDOFF_WORK)/model_sdc/$(1).sdc \
                                        flow/handoff.tcl $(PNR_COMMON)
	$$(call handoff_session,model_$(1)_$(2),SDC_FILE=$(HANDOFF_WORK)/model_sdc/$(1).sdc)
	test -s $$@

$(HANDOFF_REFERENCE)/$(1)_$(2).txt: $(PNR_DIR)/final.odb $(HANDOFF_WORK)/reference_sdc/$(1).sdc \
                                    flow/handoff.tcl $(PNR_COMMON)
	@mkdir -p $$(@D)
	$$(call handoff_session,reference_$(1)_$(2),SDC_FILE=$(HANDOFF_WORK)/reference_sdc/$(1).sdc REFERENCE_FILE=$$@)
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode_corner,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

# The chain listing is written by scan stitching, a stage before the final
# database, so the final DEF stands for both in the prerequisites.
$(HANDOFF_SPARES): $(PNR_DIR)/final.def scripts/spare_map.py flow/settings.tcl
	@mkdir -p $(@D)
	timeout 600 python3 scripts/spare_map.py --def $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains.txt \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --design $(DESIGN) --out $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each view and the layout file it comes from. A layout file rewritten while
# the views were made would leave views of two layouts, so every view must be
# newer than its source.
HANDOFF_SOURCES := $(DESIGN).gds:final.gds $(DESIGN).v:final.v $(DESIGN).spef:final.spef \
                   $(DESIGN).lef:final.odb \
                   $(foreach mode,$(HANDOFF_MODES),$(mode).sdc:final.odb $(mode).sdc:final.spef) \
                   $(foreach model,$(notdir $(HANDOFF_MODELS)),$(model):final.odb $(model):final.spef) \
                   $(notdir $(HANDOFF_SPARES)):final.def $(notdir $(HANDOFF_SPARES)):scan_chains.txt

HANDOFF_CHECK_ENV := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) \
                     HANDOFF_LIBERTY='$(HANDOFF_LIBERTY)' HANDOFF_DEF=$(PNR_DIR)/final.def \
                     HANDOFF_CHAINS=$(PNR_DIR)/scan_chains.txt

.PHONY: handoff check-handoff clean-handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/constraints.ok $(HANDOFF_REFERENCES)
	$(HANDOFF_CHECK_ENV) timeout 900 python3 tests/check_handoff.py --design $(DESIGN)
	@for pair in $(HANDOFF_SOURCES); do \
	  view=$(HANDOFF_DIR)/$${pair%%:*}; source=$(PNR_DIR)/$${pair##*:}; \
	  test -z "$$(find $$source -newer $$view)" || { echo "$$source changed after $$view was written"; exit 1; }; \
	done
	ls -l $(HANDOFF_VIEWS)

# The check, then broken copies of the views, each of which must fail it
check-handoff: handoff
	$(HANDOFF_CHECK_ENV) HANDOFF_CASES=$(HANDOFF_WORK)/cases \
	  timeout 1800 python3 -m pytest -q tests/test_check_handoff.py

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
