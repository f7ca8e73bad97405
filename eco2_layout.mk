# ECO 2: layout in metal only on the renewed derivative's routed database

# The stage uses spare cells of the start database and moves pins between nets. It adds, removes, resizes and moves
# no cell, and its result is a flow variant of its own (eco2), finished by the flow's report and GDS steps.
ECO2_DIR ?= build/k3_eco2
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_RESULTS = $(ECO2_FLOW_DIR)/results/asap7/$(K3_TOP)/eco2
ECO2_REPORTS = $(ECO2_FLOW_DIR)/reports/asap7/$(K3_TOP)/eco2
ECO2_LOGS = $(ECO2_FLOW_DIR)/logs/asap7/$(K3_TOP)/eco2
ECO2_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(ECO2_FLOW_DIR) FLOW_VARIANT=eco2
ECO2_FINAL_DIR = $(ECO2_FLOW_DIR)/results/final
ECO2_FINAL = $(ECO2_FINAL_DIR)/$(K3_TOP).gds
ECO2_DEF = $(ECO2_FINAL_DIR)/$(K3_TOP).def
ECO2_LAYOUT_NETLIST = $(ECO2_FINAL_DIR)/$(K3_TOP).v
ECO2_NETS = $(ECO2_DIR)/nets/nets.txt
ECO2_USED_SPARES = $(ECO2_RESULTS)/eco2_used_spares.txt

# Start check: the renewed derivative's final DEF against its pinned sha256, by level, before the ECO starts
# ECO2_START_CHECK is the make goal, with its settings, that runs it.
ECO2_START_LEVEL = $(K3_TOP)
ECO2_START_CHECK ?= check_release_def RELEASE_LEVEL=$(ECO2_START_LEVEL) RELEASE_DEF=$(K3_DEF)

.PHONY: eco2 eco2_trial eco2_spares eco2_scan_shift

# Build the renewed derivative through its final stage, check it, then run the stage and finish the variant
eco2:
	$(MAKE) --no-print-directory LEVEL=$(K3_TOP) final
	$(MAKE) --no-print-directory LEVEL=$(K3_TOP) $(ECO2_FINAL)

# Stop unless make runs the stage at the derivative's level, whose flow settings and results it uses
eco2_level = test "$(TOP)" = "$(K3_TOP)" || { echo "eco2: run the ECO's layout rules with LEVEL=$(K3_TOP)"; exit 1; }

# Start from the derivative's final database, once its DEF passes the start check
$(ECO2_RESULTS)/eco2_0_start.odb: $(K3_FLOW_DIR)/results/final/$(K3_TOP).gds
	@$(eco2_level)
	$(MAKE) --no-print-directory $(ECO2_START_CHECK)
	mkdir -p $(ECO2_RESULTS)
	cp $(K3_RESULTS)/6_final.odb $@
	cp $(K3_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_0_start.sdc

# Start nets that the change joins, found by their function in the start's netlist
$(ECO2_NETS): $(ECO2_RESULTS)/eco2_0_start.odb flow/eco2_nets.py flow/eco1_cones.py
	mkdir -p $(dir $@)
	python3 flow/eco2_nets.py --netlist $(K3_RESULTS)/6_final.v --liberty $(ECO1_LIBERTY) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --out $@

# Connect the spares, stitch the new flip-flops and route the changed nets
$(ECO2_RESULTS)/eco2_1_metal.odb: $(ECO2_RESULTS)/eco2_0_start.odb $(ECO2_NETS) flow/eco2_metal.tcl flow/eco1_scan.tcl \
  flow/eco_nets.tcl flow/netlist.tcl
	@$(eco2_level)
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco2_metal.tcl RUN_LOG_NAME_STEM=eco2_1_metal DPD_ECO2_NETS=$(CURDIR)/$(ECO2_NETS)
	test -f $@

$(ECO2_RESULTS)/%.def: $(ECO2_RESULTS)/%.odb flow/write_def.tcl
	DPD_ODB=$< DPD_DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl

# Timing of the new and rerouted paths in both modes, on the wires extracted from the stage's DEF
ECO2_PATHS = $(ECO2_REPORTS)/eco2_paths.txt

$(ECO2_PATHS): $(ECO2_RESULTS)/eco2_1_metal.odb flow/eco2_report.tcl flow/test_mode.tcl flow/extract.tcl flow/cut_resistance.tcl \
  flow/timing_reports.tcl flow/sram_clocks.tcl constraints/shift.sdc $(GRADE_CONSTRAINTS)
	@$(eco2_level)
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/eco2_1_metal.def
	$(call extract,eco2_1_metal,$(ECO2_RESULTS),$(ECO2_LOGS))
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco2_report.tcl RUN_LOG_NAME_STEM=eco2_2_paths DPD_ECO_RESULT=eco2_1_metal
	test -f $@

# Trial round: the stage on the start database and the timing of its new paths, before any signed-off run
eco2_trial:
	$(MAKE) --no-print-directory LEVEL=$(K3_TOP) $(ECO2_PATHS)
	cat $(ECO2_REPORTS)/eco2_metal.txt | grep '^spare '
	grep -E '^(worst|layout|chain)' $(ECO2_PATHS)
	grep -h '^hold of the whole layout' $(ECO2_LOGS)/eco2_2_paths.log

# Final database, DEF, netlist and merged GDS by the flow's report and GDS steps, once the spare check passes on them
# A make at ECO 2's build folder, as its synthesis runs, has the block's final rule for the same file, so this rule
# stands only where that one does not.
ifneq ($(FLOW_DIR),$(ECO2_FLOW_DIR))
$(ECO2_FINAL): $(ECO2_RESULTS)/eco2_1_metal.odb $(ECO2_PATHS)
	@$(eco2_level)
	cp $(ECO2_RESULTS)/eco2_1_metal.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/eco2_1_metal.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/eco2_1_metal.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory eco2_spares LEVEL=$(K3_TOP)
	$(MAKE) --no-print-directory eco2_compare ECO2_COMPARE_NETLIST=$(ECO2_RESULTS)/6_final.v
	mkdir -p $(ECO2_FINAL_DIR)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DEF)
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_LAYOUT_NETLIST)
	cp $(ECO2_RESULTS)/6_final.gds $@
endif

# Spares of the ECO's final DEF against the derivative's placed DEF, with the list of the spares that the stage used
# ECO2_SPARE_DEF and ECO2_SPARES_USED name other inputs, such as a bad input that uses an unlisted spare.
ECO2_SPARE_DEF ?= $(ECO2_RESULTS)/6_final.def
ECO2_SPARES_USED ?= $(ECO2_USED_SPARES)

eco2_spares:
	$(MAKE) --no-print-directory check_spares STAGE=eco2_6_final SPARE_PLACED=$(K3_RESULTS)/3_place.def \
	  SPARE_DEF=$(ECO2_SPARE_DEF) SPARES_USED=$(ECO2_SPARES_USED) REPORTS_DIR=$(ECO2_DIR)/reports

# Prove every register and endpoint of the ECO's netlist equal to the synthesized netlist of the RTL with both
# patches, each used spare flip-flop under the name of the register that it stands for. The unused spares, which the
# synthesized netlist lacks, feed nothing and are left out. ECO2_COMPARE_NETLIST names another netlist, such as the
# derivative's own, which must differ.
ECO2_COMPARE_NETLIST ?= $(ECO2_LAYOUT_NETLIST)
ECO2_COMPARE_DIR ?= $(ECO2_DIR)/cones/check

.PHONY: eco2_compare
eco2_compare:
	$(MAKE) --no-print-directory eco2_synth
	python3 flow/eco1_cones.py --check --unloaded-apart --rename $(ECO2_RESULTS)/eco2_registers.txt \
	  --start $(ECO2_COMPARE_NETLIST) --patched $(ECO2_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --work $(ECO2_COMPARE_DIR) --report $(ECO2_COMPARE_DIR)/report.txt

# Scan shift through every chain of the ECO's layout, in phase and with clk late
eco2_scan_shift: $(K3_TEST_COPIES)
	$(MAKE) --no-print-directory scan_shift LEVEL=$(K3_TOP) $(K3_SETTINGS) SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  SCAN_REPORT=$(ECO2_REPORTS)/scan_chains.txt SCAN_BENCH=$(K3_TESTS)/scan/scan_shift_tb.sv \
	  SCAN_DIR=$(ECO2_DIR)/checks/scan REPORTS_DIR=$(ECO2_DIR)/reports CHECKS_DIR=$(ECO2_DIR)/checks

# Bad input of the spare check: the stage's final DEF with its own list less the last name, so that the DEF uses a
# spare that the list leaves out. The check must stop on that spare.
ECO2_UNLISTED = $(ECO2_DIR)/reports/eco2_used_spares_unlisted.txt

.PHONY: eco2_spares_unlisted
eco2_spares_unlisted:
	mkdir -p $(dir $(ECO2_UNLISTED))
	grep -v '^#' $(ECO2_USED_SPARES) | head -n -1 > $(ECO2_UNLISTED)
	left=$$(grep -v '^#' $(ECO2_USED_SPARES) | tail -n 1); \
	if $(MAKE) --no-print-directory eco2_spares LEVEL=$(K3_TOP) ECO2_SPARES_USED=$(ECO2_UNLISTED) > $(ECO2_UNLISTED:.txt=.log) 2>&1; then \
	  echo "eco2 spares: the check passed a DEF that uses $$left, which the list leaves out"; exit 1; fi; \
	grep '^FAIL: ' $(ECO2_UNLISTED:.txt=.log); \
	grep -q "^FAIL: spare connections: .*$$left is not listed as used" $(ECO2_UNLISTED:.txt=.log) \
	  || { echo "eco2 spares: the check did not stop on $$left"; exit 1; }; \
	echo "eco2 spares: the check stops on $$left, used but not listed"

# Floorplan, port band and scan check of the ECO's final DEF, with its used spares in the chains and out of the spare
# ties, and the routed utilization with fill and decap left out
.PHONY: eco2_floorplan
eco2_floorplan:
	mkdir -p $(ECO2_DIR)/reports
	python3 scripts/check_floorplan.py --def $(ECO2_DEF) --core-size $(K3_FLOW_DIR)/core_size.mk --config flow/config.mk \
	  --utilization 0.54 --srams 6 --spares --spares-used $(ECO2_USED_SPARES) --port-band $(DPD_PORT_BAND) --routed \
	  > $(ECO2_DIR)/reports/check_floorplan.txt; \
	  status=$$?; cat $(ECO2_DIR)/reports/check_floorplan.txt; exit $$status

# Sign-off of ECO 2 and the project's scripts on it
# The sign-off's exit status is passed through a file, as in the block's rule.
ECO2_SIGNOFF_OUT ?= $(ECO2_DIR)/signoff/full
ECO2_SIGNOFF_STATUS = $(ECO2_DIR)/signoff/full.status
ECO2_LAYOUT_SETTINGS = $(ECO2_SETTINGS) REPORT_DEF=$(ECO2_DEF) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) REPORT_SPARES_USED=$(ECO2_USED_SPARES)

.PHONY: eco2_signoff eco2_scripts eco2_scripts_netlist eco2_scripts_layout eco2_handoff
eco2_signoff: eco2
	mkdir -p $(ECO2_DIR)/signoff
	rm -f $(ECO2_SIGNOFF_STATUS)
	status=0; \
	{ signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) 2>&1; echo $$? > $(ECO2_SIGNOFF_STATUS); } \
	  | tee $(ECO2_DIR)/signoff/full.log; \
	read signoff_status < $(ECO2_SIGNOFF_STATUS) || signoff_status=unknown; \
	echo "eco2_signoff: the sign-off exited with $$signoff_status"; \
	test "$$signoff_status" = 0 || status=1; \
	$(MAKE) --no-print-directory eco2_scripts || status=1; \
	exit $$status

# Every script, in three groups, each run whatever the one before gave
eco2_scripts: $(ECO2_SOURCE)/applied $(K3_TEST_COPIES)
	@failed=""; \
	$(MAKE) --no-print-directory eco2_scripts_rtl || failed="$$failed sources"; \
	$(MAKE) --no-print-directory eco2_scripts_netlist || failed="$$failed netlist"; \
	$(MAKE) --no-print-directory eco2_scripts_layout || failed="$$failed layout"; \
	if [ -n "$$failed" ]; then echo "eco2 scripts: failed:$$failed"; exit 1; fi; \
	echo "eco2 scripts: every script passed"

# Four-state and ring pair runs on the layout's own netlist, the one that the sign-off compares
eco2_scripts_netlist: $(ECO2_SOURCE)/applied $(K3_TEST_COPIES)
	@test -f $(ECO2_LAYOUT_NETLIST) || { echo "eco2 scripts on the netlist: $(ECO2_LAYOUT_NETLIST) is missing, run make eco2"; exit 1; }
	@failed=""; \
	echo "eco2 scripts: four-state, $(ECO2_LAYOUT_NETLIST)"; \
	$(MAKE) --no-print-directory four_state_netlist $(ECO2_SETTINGS) FOUR_STATE_NETLIST=$(ECO2_LAYOUT_NETLIST) \
	  FOUR_STATE_BENCH=$(K3_TESTS)/four_state/four_state_tb.sv || failed="$$failed four_state_netlist"; \
	echo "eco2 scripts: ring pair, $(ECO2_LAYOUT_NETLIST), ID version $(ECO2_ID_VERSION)"; \
	$(MAKE) --no-print-directory ring_pair_netlist $(ECO2_SETTINGS) RING_PAIR_NETLIST=$(ECO2_LAYOUT_NETLIST) \
	  RING_PAIR_BENCH=$(K3_TESTS)/ring_pair/ring_pair_tb.sv \
	  RING_PAIR_ID_VERSION=$(ECO2_ID_VERSION) RING_PAIR_ID_TERMS=$(K3_ID_TERMS) || failed="$$failed ring_pair_netlist"; \
	if [ -n "$$failed" ]; then echo "eco2 scripts on the netlist: failed:$$failed"; exit 1; fi; \
	echo "eco2 scripts on the netlist: every script passed"

# Reports, bench figures, scan shift, floorplan and spare checks on the final layout and the sign-off run
eco2_scripts_layout: $(ECO2_SOURCE)/applied $(K3_TEST_COPIES)
	@test -f $(ECO2_DEF) || { echo "eco2 scripts on the layout: $(ECO2_DEF) is missing, run make eco2"; exit 1; }
	@failed=""; \
	echo "eco2 scripts: reports, sign-off run $(ECO2_SIGNOFF_OUT)"; \
	$(MAKE) --no-print-directory -k reports $(ECO2_LAYOUT_SETTINGS) \
	  OUTLINE_KEY=outline_$(basename $(notdir $(ECO2_SIGNOFF_CONFIG))) || failed="$$failed reports"; \
	echo "eco2 scripts: scan shift"; \
	$(MAKE) --no-print-directory eco2_scan_shift || failed="$$failed scan_shift"; \
	echo "eco2 scripts: floorplan, port band and scan chains"; \
	$(MAKE) --no-print-directory eco2_floorplan LEVEL=$(K3_TOP) || failed="$$failed floorplan"; \
	echo "eco2 scripts: spare cells with the used list"; \
	$(MAKE) --no-print-directory eco2_spares LEVEL=$(K3_TOP) || failed="$$failed spares"; \
	echo "eco2 scripts: spare check on a list that leaves out a used spare"; \
	$(MAKE) --no-print-directory eco2_spares_unlisted LEVEL=$(K3_TOP) || failed="$$failed spares_unlisted"; \
	if [ -n "$$failed" ]; then echo "eco2 scripts on the layout: failed:$$failed"; exit 1; fi; \
	echo "eco2 scripts on the layout: every script passed"

# Hand-off views of the ECO under the derivative's macro name, from its final database and sign-off run
ECO2_HANDOFF_SETTINGS = LEVEL=$(K3_TOP) HANDOFF_LEVEL=ballarat_dpd_k3_eco2 HANDOFF_DIR=$(ECO2_DIR)/handoff \
  HANDOFF_ODB=$(ECO2_RESULTS)/6_final.odb HANDOFF_FINAL=$(ECO2_FINAL_DIR) HANDOFF_DIFFERENCES=flow/handoff_differences_k3_eco2.tsv \
  SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) REPORT_DEF=$(ECO2_DEF)

# The abstract must keep the derivative's size, pins and pin order, so it is compared with the derivative's own, which
# make LEVEL=ballarat_dpd_k3 handoff writes first.
eco2_handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_SETTINGS)
	python3 scripts/compare_outlines.py $(K3_DIR)/handoff/$(K3_TOP).lef $(ECO2_DIR)/handoff/$(K3_TOP).lef \
	  > $(ECO2_DIR)/handoff/work/outline_match_lef.txt; \
	  status=$$?; cat $(ECO2_DIR)/handoff/work/outline_match_lef.txt; exit $$status
