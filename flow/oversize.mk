# ============================================================================
# oversize.mk    Release 1.1 ECO on the release 1.0 database
# ============================================================================

# Included by the top-level Makefile after the 1.0 layout stages. The 1.0
# sources stay as they are. The ECO's RTL, model and bench are a patch that
# is applied to a copy under $(ECO_DIR)/src, synthesized with the 1.0
# settings, and patched into the routed 1.0 database by the stages below.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/oversize.patch
ECO_COPIED  := rtl macros model tb design.json tests/cases tests/test_model.py

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The scripted bench cases are written again by the patched model, since
# every stream table entry now starts with BLOCKED cleared.
$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@$(call content_stamp,$@,$(ECO_PATCH) $(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl macros model tb design.json $(ECO_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO_SRC)/tests/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && PYTHONPATH=model python3 -m tsb_model cases > /dev/null
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/$(DESIGN).v
ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYN_INPUTS  := $(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(SYN_INPUTS))

$(ECO_SYN_DIR)/inputs.sha256: $(ECO_SRC)/patched FORCE
	@mkdir -p $(ECO_SYN_DIR)
	@$(call content_stamp,$@,$(ECO_SYN_INPUTS),--value 'tool=$(SYNTH_VERSION)' --value 'parameters=$(SYN_PARAMETERS)' --value 'defines=$(RTL_DEFINES)')

# The frozen synthesis settings, with the copy's RTL
$(ECO_SYN_NETLIST): SYN_DIR     := $(ECO_SYN_DIR)
$(ECO_SYN_NETLIST): SYN_NETLIST := $(ECO_SYN_NETLIST)
$(ECO_SYN_NETLIST): RTL_FILES   := $(ECO_RTL_FILES)
$(ECO_SYN_NETLIST): $(ECO_SYN_DIR)/inputs.sha256
	$(synth_recipe)

.PHONY: eco-synth
eco-synth: $(ECO_SYN_NETLIST)

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# The ECO starts from the last routed 1.0 database before fill. Only the
# filter's RTL changed, so roots elsewhere keep their cones even where the
# new synthesis maps them otherwise.
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_START_DB  := $(PNR_DIR)/eco_check.odb
ECO_SCOPE     := u_rx_filter
ECO_LIBERTY   := $(ALL_CELL_LIBS) $(MACRO_LIBS)

$(ECO_PNR_DIR)/start.v: $(ECO_START_DB) flow/write_netlist.tcl
	@mkdir -p $(ECO_PNR_DIR)/logs
	NETLIST_DB=$(ECO_START_DB) NETLIST_OUT=$@ timeout 600 $(PNR_RUN) flow/write_netlist.tcl \
	  > $(ECO_PNR_DIR)/logs/start_netlist.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/start_netlist.log; exit 1; }

$(ECO_PNR_DIR)/cones.sha256: FORCE $(ECO_PNR_DIR)/start.v $(ECO_SYN_NETLIST)
	@$(call content_stamp,$@,scripts/eco_cones.py $(ECO_PNR_DIR)/start.v $(ECO_SYN_NETLIST),--value 'scope=$(ECO_SCOPE)')

$(ECO_PNR_DIR)/cones.tcl: $(ECO_PNR_DIR)/cones.sha256
	python3 scripts/eco_cones.py --database $(ECO_PNR_DIR)/start.v --netlist $(ECO_SYN_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --prefix eco_oversize \
	  --output $@ --report $(ECO_PNR_DIR)/cones.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

ECO_RUN_ENV = PNR_DIR=$(ECO_PNR_DIR) PNR_THREADS=$(PNR_THREADS) SDC_FILE=$(PNR_SDC) \
              SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) ECO_START_DB=$(ECO_START_DB) \
              ECO_START_CHAINS=$(PNR_DIR)/scan_chains.txt

eco_oversize_patch_inputs := $(ECO_PNR_DIR)/cones.tcl $(ECO_START_DB) $(PNR_DIR)/scan_chains.txt \
                         $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)

define eco_stage
$(ECO_PNR_DIR)/$(1).sha256: FORCE $$(eco_$(1)_inputs)
	@mkdir -p $(ECO_PNR_DIR)/logs
	@$$(call content_stamp,$$@,flow/$(2).tcl $(PNR_COMMON) $$(eco_$(1)_inputs))

$(ECO_PNR_DIR)/$(1).odb: $(ECO_PNR_DIR)/$(1).sha256
	@echo "ECO stage $(1)"
	@$(ECO_RUN_ENV) timeout $(PNR_TIMEOUT) $$(PNR_RUN) flow/$(2).tcl > $(ECO_PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_PNR_DIR)/logs/$(1).log; exit 1; }
endef
$(eval $(call eco_stage,oversize_patch,oversize_patch))

.PHONY: eco-patch
eco-patch: $(ECO_PNR_DIR)/oversize_patch.odb

eco_oversize_repair_inputs := $(ECO_PNR_DIR)/oversize_patch.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
$(eval $(call eco_stage,oversize_repair,oversize_repair))

.PHONY: eco-repair
eco-repair: $(ECO_PNR_DIR)/oversize_repair.odb

eco_oversize_route_inputs := $(ECO_PNR_DIR)/oversize_repair.odb
$(eval $(call eco_stage,oversize_route,oversize_route))

# The extracted repair rounds time the layout as the sign-off does, and the
# 1.0 finish writes the final views on the ECO folder.
eco_eco_inputs       := $(ECO_PNR_DIR)/oversize_route.odb flow/oversize_eco.tcl flow/eco_timing.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
eco_eco_check_inputs := $(ECO_PNR_DIR)/eco.odb flow/oversize_eco.tcl flow/eco_timing.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
eco_final_inputs     := $(ECO_PNR_DIR)/eco_check.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(SDC_FILES)
$(eval $(call eco_stage,eco,oversize_eco))
$(eval $(call eco_stage,eco_check,oversize_eco_check))
$(eval $(call eco_stage,final,finish))

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb ;

.PHONY: eco-route eco-final
eco-route: $(ECO_PNR_DIR)/oversize_route.odb
eco-final: $(ECO_PNR_DIR)/final.odb

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/harmonium_tsb_oversize.toml

# Sign-off groups of the patched copy that need only the sources
.PHONY: eco-rtl-signoff eco-model-tests
eco-rtl-signoff: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only $(CI_SIGNOFF_GROUPS) --out $(BUILD)/signoff/oversize_sources

eco-model-tests: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q tests/test_model.py

# ----------------------------------------------------------------------------
# GDS of the ECO
# ----------------------------------------------------------------------------

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/merge_gds.py
	timeout 1800 klayout -zz -r flow/merge_gds.py \
	  -rd def=$(ECO_PNR_DIR)/final.def -rd gds=$@ -rd top=$(DESIGN) -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fake.*' \
	  > $(ECO_PNR_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/merge_gds.log; exit 1; }
	tail -n 1 $(ECO_PNR_DIR)/logs/merge_gds.log

.PHONY: eco-gds
eco-gds: $(ECO_PNR_DIR)/final.gds

# Netlist of the ECO layout before fill, for the scan shift simulation
$(ECO_PNR_DIR)/eco_check.v: $(ECO_PNR_DIR)/eco_check.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ timeout 600 $(PNR_RUN) flow/write_netlist.tcl \
	  > $(ECO_PNR_DIR)/logs/eco_check_netlist.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/eco_check_netlist.log; exit 1; }

# Full sign-off of the ECO and every own check on its layout. The frozen
# table must be the one that the ECO's cell list gives.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)-oversize
ECO_OWN_SETTINGS = OWN_DIR=$(BUILD)/own_eco OWN_NETLIST=$(ECO_PNR_DIR)/eco_check.v \
                   OWN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt OWN_GATE_NETLIST=$(ECO_SYN_NETLIST) \
                   OWN_DESIGN_JSON=eco/design.json OWN_CLOCK_DB=$(ECO_PNR_DIR)/final.odb \
                   OWN_HOLD_DB=$(ECO_PNR_DIR)/final.odb OWN_LAST_DB=$(ECO_PNR_DIR)/final.odb \
                   OWN_SPEF=$(ECO_PNR_DIR)/final.spef

.PHONY: eco-signoff eco-frozen
eco-frozen: $(ECO_PNR_DIR)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO_PNR_DIR)/reports/oversize_patch_cells.txt \
	  --start $(ECO_START_DB:.odb=.def) --output signoff/$(DESIGN)_oversize.frozen.toml --check

eco-signoff: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.def $(ECO_SYN_NETLIST) $(ECO_PNR_DIR)/eco_check.v \
             $(ECO_SRC)/patched
	status=0; \
	$(MAKE) eco-frozen || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks $(ECO_OWN_SETTINGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures of the ECO
# ----------------------------------------------------------------------------

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=$@ PNR_DIR=$(ECO_PNR_DIR) \
	  timeout 600 $(OPENROAD) -exit flow/picture.tcl > $(ECO_PNR_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/picture_final.log; exit 1; }

$(ECO_PNR_DIR)/eco_cells.png: $(ECO_PNR_DIR)/final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_FILE=$@ PNR_DIR=$(ECO_PNR_DIR) \
	  timeout 600 $(OPENROAD) -exit flow/eco_picture.tcl > $(ECO_PNR_DIR)/logs/picture_eco_cells.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/picture_eco_cells.log; exit 1; }

.PHONY: eco-pictures
eco-pictures: $(ECO_PNR_DIR)/final.png $(ECO_PNR_DIR)/eco_cells.png

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The 1.0 hand-off rules on the ECO's layout, which they only read
ECO_HANDOFF = $(MAKE) PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(BUILD)/handoff_1.1 \
              HANDOFF_WORK=$(BUILD)/handoff_1.1_work \
              -o $(ECO_PNR_DIR)/final.odb -o $(ECO_PNR_DIR)/final.def \
              -o $(ECO_PNR_DIR)/final.v -o $(ECO_PNR_DIR)/final.gds

.PHONY: eco-handoff eco-check-handoff
eco-handoff: $(ECO_PNR_DIR)/final.gds
	$(ECO_HANDOFF) handoff

eco-check-handoff: $(ECO_PNR_DIR)/final.gds
	$(ECO_HANDOFF) check-handoff
