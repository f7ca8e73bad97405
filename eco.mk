# ECO 1: saturation status

# The released rtl/, model/ and tb/ stay as they are. The ECO's change is eco/saturation.patch, which make applies to a
# copy of the three folders under build/eco1/source, named by design_eco1.json.
ECO_DIR = build/eco1
ECO_PATCH = eco/saturation.patch
ECO_FOLDERS = rtl model tb
ECO_RELEASED = $(wildcard $(addsuffix /*,$(ECO_FOLDERS)))
ECO_SOURCE = $(ECO_DIR)/source
ECO_EDIT = $(ECO_DIR)/edit
ECO_DESIGN_DESCRIPTION = design_eco1.json
ECO_SIGNOFF_CONFIG = signoff/ballarat_dpd_eco1.toml

.PHONY: eco_source eco_edit eco_patch eco_synth eco_bench

# Patched copy of the sources
eco_source: $(ECO_SOURCE)/applied

# Apply with no fuzz and stop on any reject, so that the patch never lands on sources it was not made from
$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_RELEASED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FOLDERS) $(ECO_SOURCE)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH) \
	  > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco_source: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	cat $(ECO_DIR)/patch.log
	touch $@

# Editable copy of the patched sources, the input of eco_patch; an existing copy is kept
eco_edit: $(ECO_SOURCE)/applied
	test -d $(ECO_EDIT) || { mkdir -p $(ECO_EDIT) && cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_FOLDERS)) $(ECO_EDIT)/; }
	@echo "eco_edit: edit $(ECO_EDIT), then run make eco_patch"

# Renew the patch from the edited copy against the released sources, with a/ and b/ paths for -p1 and no dates.
# diff exits with 1 when the trees differ, and only 2 is an error.
eco_patch:
	test -d $(ECO_EDIT) || { echo "eco_patch: no edited copy in $(ECO_EDIT), run make eco_edit first"; exit 1; }
	rm -rf $(ECO_DIR)/diff
	mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -r $(ECO_FOLDERS) $(ECO_DIR)/diff/a/
	cp -r $(addprefix $(ECO_EDIT)/,$(ECO_FOLDERS)) $(ECO_DIR)/diff/b/
	mkdir -p eco
	cd $(ECO_DIR)/diff && { diff -ruN a b > patch.diff; test $$? -le 1; }
	sed -E -e '/^diff -ruN /d' -e 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(ECO_DIR)/diff/patch.diff > $(ECO_PATCH)
	test -s $(ECO_PATCH) || { echo "eco_patch: the edited copy equals the released sources"; exit 1; }
	grep '^+++ ' $(ECO_PATCH)

# Synthesis of the patched RTL, by the project's own rule, in a folder of its own
eco_synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO_DIR)/synth

# Testbench runs of the patched copy
eco_bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(ECO_DIR)/signoff/bench

# Layout of ECO 1 on release 1.4's routed database of the 1.125 GHz grade

ECO1_NETLIST = $(ECO_DIR)/synth/ballarat_dpd.v
ECO1_FLOW_DIR = $(ECO_DIR)/flow
ECO1_RESULTS = $(ECO1_FLOW_DIR)/results/asap7/ballarat_dpd/eco1
ECO1_REPORTS = $(ECO1_FLOW_DIR)/reports/asap7/ballarat_dpd/eco1
ECO1_LOGS = $(ECO1_FLOW_DIR)/logs/asap7/ballarat_dpd/eco1
ECO1_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(ECO1_FLOW_DIR) FLOW_VARIANT=eco1
ECO1_FINAL = $(ECO1_FLOW_DIR)/results/final/ballarat_dpd.gds

# Level of the start and its final DEF, which must equal the released one before the ECO begins
ECO1_START_LEVEL = ballarat_dpd
ECO1_START_DEF = $(FLOW_DIR)/results/final/ballarat_dpd.def

.PHONY: eco1 eco1_signoff

# Build the release layout first, through its stages, since its routed database has no rule of its own
eco1:
	$(MAKE) --no-print-directory final
	$(call check_release_def,$(ECO1_START_LEVEL),$(ECO1_START_DEF))
	$(MAKE) --no-print-directory $(ECO1_FINAL)

# Synthesis of the patched copy, by the project's rule in a folder of its own, which the inner make defines
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO1_NETLIST): $(ECO_SOURCE)/applied $(ECO_DESIGN_DESCRIPTION) constraints/func.sdc $(GRADE_CONSTRAINTS)
	$(MAKE) --no-print-directory synth DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO_DIR)/synth
endif

# Start from the released layout's final database, once its DEF equals the released one
$(ECO1_RESULTS)/eco1_0_start.odb: $(FLOW_DIR)/results/final/ballarat_dpd.gds
	$(call check_release_def,$(ECO1_START_LEVEL),$(ECO1_START_DEF))
	mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_0_start.sdc

# Registers whose next state the patch changes, and the cells that copy their cones
ECO1_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 \
  SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(ECO_DIR)/cones/patch.txt: $(ECO1_NETLIST) $(ECO1_RESULTS)/eco1_0_start.odb flow/eco1_cones.py
	mkdir -p $(ECO_DIR)/cones
	python3 flow/eco1_cones.py --start $(RESULTS)/6_final.v --patched $(ECO1_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --work $(ECO_DIR)/cones --patch $@ \
	  --report $(ECO_DIR)/cones/report.txt --by-hand u_ring.ring_out_data

# Copy the cones, clock and stitch the new registers, place them with the start cells locked, and route
$(ECO1_RESULTS)/eco1_1_patch.odb: $(ECO1_RESULTS)/eco1_0_start.odb $(ECO_DIR)/cones/patch.txt flow/eco1_patch.tcl \
  flow/eco1_read_mux.tcl flow/eco1_scan.tcl flow/eco_nets.tcl flow/netlist.tcl
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1_patch.tcl RUN_LOG_NAME_STEM=eco1_1_patch DPD_ECO_PATCH=$(CURDIR)/$(ECO_DIR)/cones/patch.txt
	test -f $@

# Repair in the release's two rounds, with the start cells held, and report
$(ECO1_RESULTS)/eco1_2_repair.odb: $(ECO1_RESULTS)/eco1_1_patch.odb $(ECO_INPUTS)
	rm -f $(ECO1_RESULTS)/eco1_2_repair*
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/eco1_1_patch.def
	$(call extract,eco1_1_patch,$(ECO1_RESULTS),$(ECO1_LOGS))
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco1_2_repair_1 DPD_ECO_ROUND=1 \
	  DPD_ECO_START=eco1_1_patch DPD_ECO_RESULT=eco1_2_repair_1 DPD_ECO_KEEP=$(CURDIR)/$(ECO1_RESULTS)/eco1_start_cells.txt
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/eco1_2_repair_1.def
	$(call extract,eco1_2_repair_1,$(ECO1_RESULTS),$(ECO1_LOGS))
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco1_2_repair_2 DPD_ECO_ROUND=2 \
	  DPD_ECO_START=eco1_2_repair_1 DPD_ECO_RESULT=eco1_2_repair DPD_ECO_KEEP=$(CURDIR)/$(ECO1_RESULTS)/eco1_start_cells.txt
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/eco1_2_repair.def
	$(call extract,eco1_2_repair,$(ECO1_RESULTS),$(ECO1_LOGS))
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco1_2_repair DPD_ECO_RESULT=eco1_2_repair
	test -f $@

# Final database, DEF and merged GDS, as the release's final stage makes them, once every register and endpoint
# of the final netlist is proven equal to the patched netlist
$(ECO1_FINAL): $(ECO1_RESULTS)/eco1_2_repair.odb
	cp $(ECO1_RESULTS)/eco1_2_repair.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/eco1_2_repair.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/eco1_2_repair.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory eco1_compare
	mkdir -p $(ECO1_FLOW_DIR)/results/final
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FLOW_DIR)/results/final/ballarat_dpd.def
	cp $(ECO1_RESULTS)/6_final.gds $@

# Prove every register and endpoint of the ECO's netlist equal to the patched netlist
# ECO1_COMPARE_NETLIST names another netlist, such as the bad input of tests/cases/eco1.
ECO1_COMPARE_NETLIST ?= $(ECO1_RESULTS)/6_final.v
ECO1_COMPARE_DIR ?= $(ECO_DIR)/cones/check

.PHONY: eco1_compare
eco1_compare:
	python3 flow/eco1_cones.py --check --start $(ECO1_COMPARE_NETLIST) --patched $(ECO1_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --work $(ECO1_COMPARE_DIR) --report $(ECO1_COMPARE_DIR)/report.txt

$(ECO1_RESULTS)/%.def: $(ECO1_RESULTS)/%.odb flow/write_def.tcl
	DPD_ODB=$< DPD_DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl

# Sign-off of the ECO's layout, then the project's scripts on it
# The exit status of the sign-off is passed through a file, as in the block's sign-off, and the scripts still run
# after a failed sign-off.
ECO1_SIGNOFF_STATUS = $(ECO_DIR)/signoff/full.status

eco1_signoff: eco1
	mkdir -p $(ECO_DIR)/signoff
	rm -f $(ECO1_SIGNOFF_STATUS)
	status=0; \
	{ signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff/full 2>&1; echo $$? > $(ECO1_SIGNOFF_STATUS); } \
	  | tee $(ECO_DIR)/signoff/full.log; \
	read signoff_status < $(ECO1_SIGNOFF_STATUS) || signoff_status=unknown; \
	echo "eco1_signoff: the sign-off exited with $$signoff_status"; \
	test "$$signoff_status" = 0 || status=1; \
	$(MAKE) --no-print-directory eco1_scripts || status=1; \
	exit $$status

# Project's scripts on the ECO
# Each rule of the block runs with the patched sources, the patched synthesis, the final DEF and netlist, the chain
# report and the sign-off run of the ECO, and writes under build/eco1. ECO1_SIGNOFF_OUT names another run of the
# same layout, such as a trial with --only.
# The floorplan check is not run, because it reads the placement stage's DEF and the ECO has no placement stage of
# its own. The outline, pins and placement of the start are held by the sign-off's frozen check, and the final
# utilization by the outline report.
ECO1_SIGNOFF_OUT ?= $(ECO_DIR)/signoff/full
ECO1_DEF = $(ECO1_FLOW_DIR)/results/final/ballarat_dpd.def

# The specification's ID version of ECO 1
ECO1_ID_VERSION = 2

ECO1_SETTINGS = DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO_DIR)/synth REPORT_DEF=$(ECO1_DEF) \
  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) REPORTS_DIR=$(ECO_DIR)/reports CHECKS_DIR=$(ECO_DIR)/checks
ECO1_CORRELATOR_RTL = $(addprefix $(ECO_SOURCE)/rtl/,dpd_pkg.sv dpd_clock_gate.sv dpd_correlator.sv)

.PHONY: eco1_scripts eco1_handoff
eco1_scripts: $(ECO_SOURCE)/applied
	@failed=""; \
	echo "eco1 scripts: reports, sign-off run $(ECO1_SIGNOFF_OUT)"; \
	$(MAKE) --no-print-directory -k reports $(ECO1_SETTINGS) \
	  OUTLINE_KEY=outline_$(basename $(notdir $(ECO_SIGNOFF_CONFIG))) || failed="$$failed reports"; \
	echo "eco1 scripts: scan shift"; \
	$(MAKE) --no-print-directory scan_shift $(ECO1_SETTINGS) SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.txt || failed="$$failed scan_shift"; \
	echo "eco1 scripts: four-state"; \
	$(MAKE) --no-print-directory four_state $(ECO1_SETTINGS) || failed="$$failed four_state"; \
	echo "eco1 scripts: ring pair, ID version $(ECO1_ID_VERSION)"; \
	$(MAKE) --no-print-directory ring_pair $(ECO1_SETTINGS) RING_PAIR_ID_VERSION=$(ECO1_ID_VERSION) || failed="$$failed ring_pair"; \
	echo "eco1 scripts: port reset"; \
	$(MAKE) --no-print-directory port_reset $(ECO1_SETTINGS) || failed="$$failed port_reset"; \
	echo "eco1 scripts: accumulator reset"; \
	$(MAKE) --no-print-directory accumulator_reset $(ECO1_SETTINGS) || failed="$$failed accumulator_reset"; \
	echo "eco1 scripts: correlator"; \
	$(MAKE) --no-print-directory correlator $(ECO1_SETTINGS) CORRELATOR_RTL="$(ECO1_CORRELATOR_RTL)" || failed="$$failed correlator"; \
	echo "eco1 scripts: samplers"; \
	$(MAKE) --no-print-directory eco1_samplers || failed="$$failed eco1_samplers"; \
	echo "eco1 scripts: bench at K = 2, 3 and 4"; \
	$(MAKE) --no-print-directory bench_k_all $(ECO1_SETTINGS) BENCH_K_PENDING_KEY=$(basename $(notdir $(ECO_SIGNOFF_CONFIG))):bench || failed="$$failed bench_k_all"; \
	if [ -n "$$failed" ]; then echo "eco1 scripts: failed:$$failed"; exit 1; fi; \
	echo "eco1 scripts: every script passed"

# Hand-off views of the ECO, by the block's rules and through the same gate, from the ECO's final database and its
# sign-off run, into build/eco1/handoff
ECO1_HANDOFF_SETTINGS = HANDOFF_LEVEL=ballarat_dpd_eco1 HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_ODB=$(ECO1_RESULTS)/6_final.odb \
  HANDOFF_FINAL=$(ECO1_FLOW_DIR)/results/final HANDOFF_DIFFERENCES=flow/handoff_differences_eco1.tsv \
  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) REPORT_DEF=$(ECO1_DEF)

eco1_handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_SETTINGS)

# New registers that sample start nets, with their drivers, the output register and the wire that the sampled nets
# gained against the start
ECO1_SAMPLERS = $(ECO_DIR)/reports/samplers.txt

.PHONY: eco1_samplers
eco1_samplers: $(ECO1_SAMPLERS)

$(ECO1_SAMPLERS): $(ECO1_DEF) $(FLOW_DIR)/results/final/ballarat_dpd.def scripts/report_samplers.py
	python3 scripts/report_samplers.py --start $(FLOW_DIR)/results/final/ballarat_dpd.def --eco $(ECO1_DEF) --out $@

# Placement picture of the ECO with its new cells marked against the start, and the output register outlined
$(ECO_DIR)/eco1.png: $(ECO1_DEF) $(FLOW_DIR)/results/final/ballarat_dpd.def flow/picture_placement.py
	$(or $(PYTHON_EXE),python3) flow/picture_placement.py --def $(ECO1_DEF) --mark-new-against $(FLOW_DIR)/results/final/ballarat_dpd.def \
	  --mark-cells '^u_filter\.y_out_' --out $@ --pixels 960
