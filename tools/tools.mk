# Synthesis and layout tool commands

SYNTHESIS = gatesyn
LAYOUT = $(shell command -v laypnr)
LAYOUT_THREADS = 8
SYNTH_DIR = $(BUILD_DIR)/synth

# RTL sources
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["files"]))' 2>/dev/null)

# Stop on a constraint that failed or matched nothing, because gatesyn reads past it with the warning SDC-002
# Arguments: log, netlist
synth_constraints_read = if grep 'SDC-002' $(1); then echo "synthesis: constraints/func.sdc was not read cleanly, see $(1)"; rm -f $(2); exit 1; fi

# Synthesize the RTL
$(SYNTH_DIR)/$(TOP).v: $(DESIGN_DESCRIPTION) $(DESIGN_FILES) constraints/func.sdc $(GRADE_CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(LAYOUT_THREADS) $(SYNTHESIS) tools/synth.tcl $(DESIGN_DESCRIPTION) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	$(call synth_constraints_read,$(SYNTH_DIR)/synth.log,$@)
	grep '^Synthesis:' $(SYNTH_DIR)/synth.log

# Trial syntheses at other K
$(BUILD_DIR)/synth-k%/$(TOP).v: $(DESIGN_DESCRIPTION) $(DESIGN_FILES) constraints/func.sdc $(GRADE_CONSTRAINTS) tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_THREADS=$(LAYOUT_THREADS) $(SYNTHESIS) tools/synth.tcl $(DESIGN_DESCRIPTION) $(dir $@) $* > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)
	$(call synth_constraints_read,$(dir $@)synth.log,$@)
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
  DPD_TOP=$(TOP) \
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
