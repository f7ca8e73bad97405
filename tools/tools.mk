# Synthesis and layout tool commands

SYNTHESIS = gatesyn
LAYOUT = $(shell command -v laypnr)
LAYOUT_THREADS = 8
SYNTH_DIR = build/synth

# RTL sources
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Synthesize the RTL
$(SYNTH_DIR)/ballarat_dpd.v: design.json $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(LAYOUT_THREADS) $(SYNTHESIS) tools/synth.tcl design.json $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep '^Synthesis:' $(SYNTH_DIR)/synth.log

# Trial syntheses at other K
build/synth-k%/ballarat_dpd.v: design.json $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_THREADS=$(LAYOUT_THREADS) $(SYNTHESIS) tools/synth.tcl design.json $(dir $@) $* > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)
	grep '^Synthesis:' $(dir $@)synth.log

# Bound the tree's skew and slew, because the tree builder otherwise spends skew on timing
CTS_BOUNDS = -max_skew 20 -max_slew 60

# Layout flow with laypnr
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DPD_HOME=$(CURDIR) \
  DPD_NETLIST=$(CURDIR)/$(NETLIST) \
  DPD_CORE_SIZE=$(CURDIR)/$(FLOW_DIR)/core_size.mk \
  DONT_USE_CELLS='$(DONT_USE)' \
  DPD_CTS_BOUNDS='$(CTS_BOUNDS)' \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

# Layout database to DEF
LAYOUT_TCL = $(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS)

# Equivalence and simulation checks
include tools/eqcheck.mk
include tools/sim.mk
