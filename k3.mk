# Derivative K3: three terms, six SRAMs, saturation status

# The released rtl/, model/ and tb/ stay as they are. make copies them under build/k3/source, applies ECO 1's patch,
# sets K to 3 and renames the top module, so that every view of the derivative carries its own macro name.
K3_DIR = build/k3
K3_SOURCE = $(K3_DIR)/source
K3_TOP = ballarat_dpd_k3
K3_DESIGN_DESCRIPTION = design_k3.json
K3_SIGNOFF_CONFIG = signoff/ballarat_dpd_k3.toml

.PHONY: k3_source

k3_source: $(K3_SOURCE)/applied

# Patch with no fuzz, then check that each edit took exactly once
$(K3_SOURCE)/applied: $(ECO_PATCH) $(ECO_RELEASED)
	rm -rf $(K3_SOURCE)
	mkdir -p $(K3_SOURCE)
	cp -r $(ECO_FOLDERS) $(K3_SOURCE)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(K3_SOURCE) -i $(CURDIR)/$(ECO_PATCH) \
	  > $(K3_DIR)/patch.log 2>&1 || { cat $(K3_DIR)/patch.log; echo "k3_source: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	cat $(K3_DIR)/patch.log
	sed -i -E 's/^(  localparam int K = )4;$$/\13;/' $(K3_SOURCE)/rtl/dpd_pkg.sv
	test "$$(grep -c '^  localparam int K = 3;$$' $(K3_SOURCE)/rtl/dpd_pkg.sv)" = 1 || { echo "k3_source: K is not set to 3 in dpd_pkg.sv"; exit 1; }
	sed -E 's/^module ballarat_dpd$$/module $(K3_TOP)/' $(K3_SOURCE)/rtl/ballarat_dpd.sv > $(K3_SOURCE)/rtl/$(K3_TOP).sv
	rm $(K3_SOURCE)/rtl/ballarat_dpd.sv
	test "$$(grep -c '^module $(K3_TOP)$$' $(K3_SOURCE)/rtl/$(K3_TOP).sv)" = 1 || { echo "k3_source: no module $(K3_TOP)"; exit 1; }
	sed -i -E 's/^  ballarat_dpd dut \(\.\*\);$$/  $(K3_TOP) dut (.*);/' $(K3_SOURCE)/tb/ballarat_dpd_tb.sv
	test "$$(grep -c '^  $(K3_TOP) dut (\.\*);$$' $(K3_SOURCE)/tb/ballarat_dpd_tb.sv)" = 1 || { echo "k3_source: the testbench does not instantiate $(K3_TOP)"; exit 1; }
	! grep -n -w 'ballarat_dpd' $(K3_SOURCE)/rtl/*.sv $(K3_SOURCE)/tb/*.sv $(K3_SOURCE)/model/*.sv || { echo "k3_source: the old top name is left above"; exit 1; }
	touch $@
	@echo "k3_source: $(K3_SOURCE) holds the patched sources at K = 3 with top module $(K3_TOP)"

# Sources that the design description names in the patched copy come from k3_source, so that the derivative's
# synthesis builds them from a clean checkout
$(filter $(K3_SOURCE)/%,$(DESIGN_FILES)): $(K3_SOURCE)/applied ;

# Project's scripts on the derivative
# Each rule of the block runs with the derivative's sources, netlist, layout and sign-off run, and writes under
# build/k3, as eco1_scripts does for ECO 1. K3_SIGNOFF_OUT names another run, such as the bench run of CI.
K3_SYNTH_DIR = $(K3_DIR)/synth
K3_NETLIST = $(K3_SYNTH_DIR)/$(K3_TOP).v
K3_FLOW_DIR = $(K3_DIR)/flow
K3_RESULTS = $(K3_FLOW_DIR)/results/asap7/$(K3_TOP)/base
K3_FLOW_REPORTS = $(K3_FLOW_DIR)/reports/asap7/$(K3_TOP)/base
K3_DEF = $(K3_FLOW_DIR)/results/final/$(K3_TOP).def
K3_SIGNOFF_OUT ?= $(K3_DIR)/signoff/full

# The specification's ID of the derivative, 0xBA11_0203
K3_ID_VERSION = 2
K3_ID_TERMS = 3

K3_SETTINGS = DESIGN_DESCRIPTION=$(K3_DESIGN_DESCRIPTION) SYNTH_DIR=$(K3_SYNTH_DIR) NETLIST=$(K3_NETLIST) \
  REPORT_DEF=$(K3_DEF) REPORT_RTL_DIR=$(K3_SOURCE)/rtl SIGNOFF_OUT=$(K3_SIGNOFF_OUT) \
  REPORTS_DIR=$(K3_DIR)/reports CHECKS_DIR=$(K3_DIR)/checks
K3_CORRELATOR_RTL = $(addprefix $(K3_SOURCE)/rtl/,dpd_pkg.sv dpd_clock_gate.sv dpd_correlator.sv)

# Copies of the project's testbenches with the derivative's top module
# Each names the block's module in exactly the lines that the sed changes, and the copy must name it nowhere.
K3_TESTS = $(K3_DIR)/tests
K3_TEST_COPIES = $(addprefix $(K3_TESTS)/,four_state/four_state_tb.sv ring_pair/ring_pair_tb.sv \
  port_reset/port_reset_probe.sv scan/scan_shift_tb.sv)

$(K3_TESTS)/%.sv: tests/%.sv k3.mk
	mkdir -p $(dir $@)
	sed -E 's/^(  |bind )ballarat_dpd /\1$(K3_TOP) /' $< > $@
	instances=$$(grep -c -E '^(  |bind )ballarat_dpd ' $<); \
	test $$instances -gt 0 && test "$$(grep -c -w '$(K3_TOP)' $@)" = $$instances && ! grep -q -w ballarat_dpd $@ \
	  || { rm -f $@; echo "k3 tests: $< does not name ballarat_dpd only where the copy renames it"; exit 1; }

.PHONY: k3_tests k3_scripts k3_scripts_rtl k3_scripts_netlist k3_scripts_layout
k3_tests: $(K3_TEST_COPIES)

# Every script, in three groups, each run whatever the one before gave
k3_scripts: $(K3_SOURCE)/applied $(K3_TEST_COPIES)
	@failed=""; \
	$(MAKE) --no-print-directory k3_scripts_rtl || failed="$$failed sources"; \
	$(MAKE) --no-print-directory k3_scripts_netlist || failed="$$failed netlist"; \
	$(MAKE) --no-print-directory k3_scripts_layout || failed="$$failed layout"; \
	if [ -n "$$failed" ]; then echo "k3 scripts: failed:$$failed"; exit 1; fi; \
	echo "k3 scripts: every script passed"

# Scripts that read the sources alone, and the bench figures of the sign-off run
k3_scripts_rtl: $(K3_SOURCE)/applied $(K3_TEST_COPIES)
	@failed=""; \
	echo "k3 scripts: four-state, RTL"; \
	$(MAKE) --no-print-directory four_state_rtl $(K3_SETTINGS) \
	  FOUR_STATE_BENCH=$(K3_TESTS)/four_state/four_state_tb.sv || failed="$$failed four_state_rtl"; \
	echo "k3 scripts: ring pair, RTL, ID version $(K3_ID_VERSION) with $(K3_ID_TERMS) terms"; \
	$(MAKE) --no-print-directory ring_pair_rtl $(K3_SETTINGS) RING_PAIR_BENCH=$(K3_TESTS)/ring_pair/ring_pair_tb.sv \
	  RING_PAIR_ID_VERSION=$(K3_ID_VERSION) RING_PAIR_ID_TERMS=$(K3_ID_TERMS) || failed="$$failed ring_pair_rtl"; \
	echo "k3 scripts: port reset"; \
	$(MAKE) --no-print-directory port_reset $(K3_SETTINGS) \
	  PORT_RESET_PROBE=$(K3_TESTS)/port_reset/port_reset_probe.sv || failed="$$failed port_reset"; \
	echo "k3 scripts: accumulator reset"; \
	$(MAKE) --no-print-directory accumulator_reset $(K3_SETTINGS) || failed="$$failed accumulator_reset"; \
	echo "k3 scripts: alignment valid flags"; \
	$(MAKE) --no-print-directory align_valid $(K3_SETTINGS) || failed="$$failed align_valid"; \
	echo "k3 scripts: correlator"; \
	$(MAKE) --no-print-directory correlator $(K3_SETTINGS) CORRELATOR_RTL="$(K3_CORRELATOR_RTL)" || failed="$$failed correlator"; \
	echo "k3 scripts: bench at K = 3 in the simulator"; \
	$(MAKE) --no-print-directory bench_k_all $(K3_SETTINGS) BENCH_K_VALUES=3 \
	  BENCH_K_PENDING_KEY=$(basename $(notdir $(K3_SIGNOFF_CONFIG))):bench || failed="$$failed bench_k_all"; \
	echo "k3 scripts: bench figures of the sign-off run $(K3_SIGNOFF_OUT)"; \
	$(MAKE) --no-print-directory report_figures $(K3_SETTINGS) || failed="$$failed report_figures"; \
	if [ -n "$$failed" ]; then echo "k3 scripts on the sources: failed:$$failed"; exit 1; fi; \
	echo "k3 scripts on the sources: every script passed"

# Four-state and ring pair runs on the synthesized netlist
k3_scripts_netlist: $(K3_SOURCE)/applied $(K3_TEST_COPIES)
	@test -f $(K3_NETLIST) || { echo "k3 scripts on the netlist: $(K3_NETLIST) is missing, run make LEVEL=$(K3_TOP) synth"; exit 1; }
	@failed=""; \
	echo "k3 scripts: four-state, $(K3_NETLIST)"; \
	$(MAKE) --no-print-directory four_state_netlist $(K3_SETTINGS) FOUR_STATE_NETLIST=$(K3_NETLIST) \
	  FOUR_STATE_BENCH=$(K3_TESTS)/four_state/four_state_tb.sv || failed="$$failed four_state_netlist"; \
	echo "k3 scripts: ring pair, $(K3_NETLIST)"; \
	$(MAKE) --no-print-directory ring_pair_netlist $(K3_SETTINGS) RING_PAIR_NETLIST=$(K3_NETLIST) \
	  RING_PAIR_BENCH=$(K3_TESTS)/ring_pair/ring_pair_tb.sv \
	  RING_PAIR_ID_VERSION=$(K3_ID_VERSION) RING_PAIR_ID_TERMS=$(K3_ID_TERMS) || failed="$$failed ring_pair_netlist"; \
	if [ -n "$$failed" ]; then echo "k3 scripts on the netlist: failed:$$failed"; exit 1; fi; \
	echo "k3 scripts on the netlist: every script passed"

# Reports and scan shift on the final layout and the full sign-off run
k3_scripts_layout: $(K3_SOURCE)/applied $(K3_TEST_COPIES)
	@test -f $(K3_DEF) || { echo "k3 scripts on the layout: $(K3_DEF) is missing, run make LEVEL=$(K3_TOP) final"; exit 1; }
	@failed=""; \
	echo "k3 scripts: reports, sign-off run $(K3_SIGNOFF_OUT)"; \
	$(MAKE) --no-print-directory -k reports $(K3_SETTINGS) \
	  OUTLINE_KEY=outline_$(basename $(notdir $(K3_SIGNOFF_CONFIG))) || failed="$$failed reports"; \
	echo "k3 scripts: scan shift"; \
	$(MAKE) --no-print-directory scan_shift $(K3_SETTINGS) SCAN_NETLIST=$(K3_RESULTS)/6_final.v \
	  SCAN_REPORT=$(K3_FLOW_REPORTS)/scan_chains.txt SCAN_BENCH=$(K3_TESTS)/scan/scan_shift_tb.sv || failed="$$failed scan_shift"; \
	if [ -n "$$failed" ]; then echo "k3 scripts on the layout: failed:$$failed"; exit 1; fi; \
	echo "k3 scripts on the layout: every script passed"
