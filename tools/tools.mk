# ============================================================================
# tools.mk    Tool commands, options and recipes of the build
# ============================================================================

# Included by the top-level Makefile, which sets the design's files, libraries
# and build folders. Every command line that names a tool stands here.

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TIMEOUT ?= 3600

# A constraint that fails is only a warning to gatesyn (SDC-002) and leaves the
# exit code at 0, so the recipe fails the run on that message.
define synth_recipe
	rm -rf $(SYN_DIR)/stages $(SYN_NETLIST)
	mkdir -p $(SYN_DIR)
	SYN_TOP='$(DESIGN)' SYN_RTL='$(RTL_FILES)' SYN_INCLUDE='$(RTL_INCLUDE)' \
	SYN_DEFINES='$(RTL_DEFINES)' SYN_PARAMETERS='$(SYN_PARAMETERS)' SYN_SDC='$(FUNC_SDC)' \
	SYN_CELL_LIBS='$(CELL_LIBS)' SYN_MACRO_LIBS='$(MACRO_LIBS)' SYN_LEFS='$(LEFS)' \
	SYN_RC='$(RC_FILE)' SYN_DIR='$(SYN_DIR)' SYN_THREADS='$(THREADS)' \
	timeout $(SYNTH_TIMEOUT) $(SYNTH) --run-record $(SYN_DIR)/synth.run.json tools/synth.tcl \
	  > $(SYN_DIR)/synth.log 2>&1 || { tail -n 40 $(SYN_DIR)/synth.log; exit 1; }
	! grep -n 'SDC-002' $(SYN_DIR)/synth.log
	grep 'FLOW-040' $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/cell_count.rpt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input copied into in/ below it.
EQ_REAL   = $(realpath $(BUILD))/eq
EQ_WALL  ?= 3600

define equiv_recipe
	rm -rf $(EQ_REAL)
	mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(ALL_CELL_LIBS) $(MACRO_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -G ,$(SYN_PARAMETERS)) \
	  $(if $(EQ_SCAN),--remove-port scan_out) --threads $(THREADS) \
	  --findings $(EQ_REAL)/in/ref.found -o $(EQ_REAL)/in/ref.v $(RTL_FILES) \
	  > $(EQ_REAL)/ref.log 2>&1 || { tail -n 20 $(EQ_REAL)/ref.log; exit 1; }
	$(if $(EQ_SCAN),python3 scripts/remove_ports.py --top $(DESIGN) --port scan_out $(EQ_NETLIST) $(EQ_REAL)/in/net.v,cp $(EQ_NETLIST) $(EQ_REAL)/in/net.v)
	cp -al $(realpath $(SYN_DIR))/stages $(EQ_REAL)/in/stages
	python3 tools/eqcheck_job.py --folder $(EQ_REAL) --top $(DESIGN) \
	  --reference $(EQ_REAL)/in/ref.v --netlist $(EQ_REAL)/in/net.v \
	  --findings $(EQ_REAL)/in/ref.found --hints $(EQ_REAL)/in/stages \
	  $(addprefix --lib ,$(ALL_CELL_LIBS) $(MACRO_LIBS)) $(addprefix --clock ,$(CLOCKS)) \
	  $(if $(EQ_SCAN),--constant scan_en=0) $(addprefix --ignore ,$(EQ_IGNORED_CELLS)) --wall $(EQ_WALL) --threads $(THREADS) \
	  --output $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && status=0 && \
	  timeout $$(( $(EQ_WALL) + 600 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -n 15 $(EQ_REAL)/eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Runs one stage script of flow/, written in OpenROAD's commands.
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
