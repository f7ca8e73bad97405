# Equivalence of the placed netlist and the RTL

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
EQCHECK = eqcheck

# Write the placed netlist
PLACED_NETLIST = $(CHECKS_DIR)/netlist/$(TOP)_placed.v

$(PLACED_NETLIST): $(RESULTS)/3_place.odb tools/write_netlist.tcl
	mkdir -p $(dir $@)
	DPD_ODB=$< DPD_NETLIST_OUT=$@ $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS) tools/write_netlist.tcl \
	  > $(dir $@)write_netlist.log 2>&1 || (cat $(dir $@)write_netlist.log; rm -f $@; exit 1)

# Set EQCHECK_NETLIST and its own EQCHECK_DIR to check another netlist
EQCHECK_NETLIST ?= $(PLACED_NETLIST)
EQCHECK_DIR ?= $(CHECKS_DIR)/eqcheck
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_WALL_S ?= 900

# Libraries of every Vt
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach vt,LVT SLVT RVT, \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQCHECK_LIB_DIR)/fakeram_256x64.lib
eqcheck_empty :=
eqcheck_comma := ,
EQCHECK_LIB_LIST = $(subst $(eqcheck_empty) ,$(eqcheck_comma) ,$(strip $(EQCHECK_LIBS)))

# Build the reference without scan_out, which only layout drives
$(EQCHECK_DIR)/in/ref.v: $(DESIGN_DESCRIPTION) $(DESIGN_FILES) tools/eqcheck.mk
	mkdir -p $(dir $@)
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(dir $@)ref.findings -o $@ $(DESIGN_FILES) > $(dir $@)ref.log 2>&1 \
	  || (cat $(dir $@)ref.log; rm -f $@; exit 1)

# Run in the real folder, because the checker refuses a path through a link, with the inputs one folder below.
# Only exit 0 passes, since 1 is a difference, 2 no answer within the budget and 3 to 5 a refused input or a crash.
.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/in/ref.v $(EQCHECK_NETLIST) tools/eqcheck_job.yaml tools/eqcheck_candidate.tcl
	rm -rf $(EQCHECK_DIR)/in/stages $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log
	test -d $(EQCHECK_STAGES) || { echo "equivalence: no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	tclsh tools/eqcheck_candidate.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	sed -e 's|@LIBERTY@|$(EQCHECK_LIB_LIST)|' -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@TOP@|$(TOP)|' \
	  tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "equivalence: $(EQCHECK_NETLIST) against the RTL in $(EQCHECK_DIR), at most $(EQCHECK_WALL_S) s"
	@cd "$$(realpath $(EQCHECK_DIR))" && start=$$(date +%s) \
	  && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } \
	  && seconds=$$(( $$(date +%s) - start )) \
	  && grep -E 'Verdict|difference|differ' eqcheck.out | tail -5 \
	  && echo "equivalence: exit $$status after $$seconds s" | tee result.txt \
	  && test $$status -eq 0

# Equivalence of ECO 1's synthesized netlist and the patched RTL, in the patched copy's own folders
.PHONY: eco_equivalence
eco_equivalence: eco_source
	$(MAKE) --no-print-directory equivalence DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO_DIR)/synth \
	  EQCHECK_NETLIST=$(ECO_DIR)/synth/ballarat_dpd.v EQCHECK_DIR=$(ECO_DIR)/checks/eqcheck

# Equivalence of ECO 2's synthesized netlist and its RTL with both patches, in the copy's own folders
.PHONY: eco2_equivalence
eco2_equivalence: eco2_source
	$(MAKE) --no-print-directory equivalence $(ECO2_LEVEL) EQCHECK_NETLIST=$(ECO2_NETLIST) EQCHECK_DIR=$(ECO2_DIR)/checks/eqcheck

# Equivalence of the ECO's layout netlist and the RTL with both patches, hinted by the derivative's synthesis
.PHONY: eco2_layout_equivalence
eco2_layout_equivalence:
	test -f $(ECO2_LAYOUT_NETLIST) || { echo "eco2_layout_equivalence: $(ECO2_LAYOUT_NETLIST) is missing, run make eco2"; exit 1; }
	$(MAKE) --no-print-directory equivalence LEVEL=$(K3_TOP) DESIGN_DESCRIPTION=$(ECO2_DESIGN_DESCRIPTION) \
	  SYNTH_DIR=$(K3_SYNTH_DIR) EQCHECK_NETLIST=$(ECO2_LAYOUT_NETLIST) EQCHECK_DIR=$(ECO2_DIR)/checks/eqcheck_layout \
	  EQCHECK_STAGES=$(K3_SYNTH_DIR)/stages CHECKS_DIR=$(ECO2_DIR)/checks
