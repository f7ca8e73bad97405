# Reports on the layout and the bench against the specification's targets

REPORTS_DIR = $(BUILD_DIR)/reports
REPORT_TCL = openroad -exit -no_init -no_splash -threads 2

# Final layout, and the sign-off run's parasitics and bench logs where that run exists
REPORT_DEF ?= $(FLOW_DIR)/results/final/$(TOP).def
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/full
REPORT_SPEF_DIR ?= $(wildcard $(SIGNOFF_OUT)/parasitics)
BENCH_LOGS ?= $(SIGNOFF_OUT)/bench

# RTL whose sizes the reports expect, such as the accumulators of K correlators
REPORT_RTL_DIR ?= rtl
REPORT_ENV = REPORT_DEF=$(REPORT_DEF) REPORT_SDC=constraints/func.sdc REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) REPORT_RTL_DIR=$(REPORT_RTL_DIR)

.PHONY: reports report_vt report_port_clocks report_port_paths report_accumulators report_scan_timing report_worst_paths report_figures report_outline

reports: report_vt report_port_clocks report_port_paths report_accumulators report_scan_timing report_worst_paths report_figures report_outline

# Share of SLVT cells
report_vt:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/vt.txt
	$(REPORT_ENV) REPORT_OUT=$(REPORTS_DIR)/vt.txt $(REPORT_TCL) scripts/report_vt.tcl

# Clock arrival at the port registers and the SRAMs, one session a corner
report_port_clocks:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/port_clocks*
	status=0; \
	for corner in SS TT FF; do \
	  $(REPORT_ENV) REPORT_CORNER=$$corner REPORT_OUT=$(REPORTS_DIR)/port_clocks_$$corner.txt \
	    $(REPORT_TCL) scripts/report_port_clocks.tcl || status=1; \
	done; \
	cat $(REPORTS_DIR)/port_clocks_SS.txt $(REPORTS_DIR)/port_clocks_TT.txt $(REPORTS_DIR)/port_clocks_FF.txt > $(REPORTS_DIR)/port_clocks.txt || status=1; \
	exit $$status

# Worst path of each port group at SS, with its cells and wire, and the worst path into the output register
report_port_paths:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/port_paths.txt
	$(REPORT_ENV) REPORT_OUT=$(REPORTS_DIR)/port_paths.txt $(REPORT_TCL) scripts/report_port_paths.tcl

# Accumulator loops, setup at SS and hold at FF, one session a corner
# The session at FF takes the slack and the failures of the session at SS and writes the whole report, so its exit
# status is the verdict. Arguments: report, folder of the SS session's files, further settings
accumulator_sessions = \
  $(REPORT_ENV) $(3) REPORT_CORNER=SS REPORT_OUT=$(2)/accumulators_SS.txt $(REPORT_TCL) scripts/report_accumulators.tcl; \
  $(REPORT_ENV) $(3) REPORT_CORNER=FF REPORT_OUT=$(1) REPORT_SETUP_SLACK=$(2)/accumulators_SS.tsv \
    $(REPORT_TCL) scripts/report_accumulators.tcl

# Sign-off run whose inputs the loop report compares with its own, where that run exists
REPORT_SIGNOFF ?= $(if $(wildcard $(SIGNOFF_OUT)/report.json),$(SIGNOFF_OUT))

report_accumulators:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/accumulators*
	$(call accumulator_sessions,$(REPORTS_DIR)/accumulators.txt,$(REPORTS_DIR),REPORT_SIGNOFF=$(REPORT_SIGNOFF))

# Scan ports, the lockup latch, the receivers between the two clocks and scan_en, one session a corner and mode
# The sign-off run's own sequential views are read where it kept them, so that the clock gates pass the clock
# in the shift mode as they do in that run. The shift mode is read at TT too, for the uncertainty between the
# clocks alone. The session of the shift mode at FF takes the results of the others and writes the whole report,
# so its exit status is the verdict. SCAN_SHIFT_SDC names the bad inputs of tests/cases/scan in place of shift.sdc.
REPORT_LIBERTY_DIR ?= $(wildcard $(SIGNOFF_OUT)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM)
SCAN_ENV = $(REPORT_ENV) REPORT_SIGNOFF=$(REPORT_SIGNOFF) REPORT_LIBERTY_DIR=$(REPORT_LIBERTY_DIR) REPORT_SPARES_USED=$(REPORT_SPARES_USED)
SCAN_SESSIONS = func_SS func_FF shift_SS shift_TT
SCAN_SHIFT_SDC ?= constraints/shift.sdc

report_scan_timing:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/scan_timing*
	for session in $(SCAN_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  sdc=constraints/func.sdc; [ $$mode = func ] || sdc=$(SCAN_SHIFT_SDC); \
	  $(SCAN_ENV) REPORT_SDC=$$sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_OUT=$(REPORTS_DIR)/scan_timing_$$session.txt $(REPORT_TCL) scripts/report_scan_timing.tcl; \
	done; \
	$(SCAN_ENV) REPORT_SDC=$(SCAN_SHIFT_SDC) REPORT_MODE=shift REPORT_CORNER=FF REPORT_OUT=$(REPORTS_DIR)/scan_timing.txt \
	  REPORT_SCAN_EARLIER="$(foreach session,$(SCAN_SESSIONS),$(REPORTS_DIR)/scan_timing_$(session).tsv)" \
	  $(REPORT_TCL) scripts/report_scan_timing.tcl

# Worst register paths of clk in the sign-off run's reports
report_worst_paths:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/worst_paths.txt
	python3 scripts/report_worst_paths.py --signoff $(SIGNOFF_OUT) --ports $(NETLIST) --out $(REPORTS_DIR)/worst_paths.txt

# Latency and throughput printed by the bench
report_figures:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/figures.txt
	python3 scripts/report_figures.py --design $(DESIGN_DESCRIPTION) --logs $(BENCH_LOGS) --out $(REPORTS_DIR)/figures.txt

# Utilization and aspect ratio
OUTLINE_KEY ?= outline_$(basename $(notdir $(SIGNOFF_CONFIG)))

report_outline:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/outline.txt
	$(REPORT_ENV) REPORT_UTILIZATION=$(FLOORPLAN_UTILIZATION) REPORT_OUT=$(REPORTS_DIR)/outline.txt $(REPORT_TCL) scripts/report_outline.tcl \
	  || test -f $(REPORTS_DIR)/outline.txt
	python3 scripts/listed_checks.py --pending tb/pending --lines $(REPORTS_DIR)/outline.txt \
	  --key $(OUTLINE_KEY)
