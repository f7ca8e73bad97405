# ECO 2: clip hold, metal-only on derivative K3

# The released rtl/, model/ and tb/ and ECO 1's patch stay as they are. ECO 2's change is eco/clip_hold.patch, made
# against the released sources with eco/saturation.patch applied. make applies both to a copy under
# build/k3_eco2/source, then sets K to 3 and renames the top module as k3_source does, and design_k3_eco2.json
# names that copy.
ECO2_DIR = build/k3_eco2
ECO2_PATCH = eco/clip_hold.patch
ECO2_BASE = $(ECO2_DIR)/base
ECO2_SOURCE = $(ECO2_DIR)/source
ECO2_EDIT = $(ECO2_DIR)/edit
ECO2_DESIGN_DESCRIPTION = design_k3_eco2.json
ECO2_SIGNOFF_CONFIG = signoff/ballarat_dpd_k3_eco2.toml

# Apply a patch with no fuzz and stop on any reject
# Arguments: folder, patch, log
eco2_apply = patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(1) -i $(CURDIR)/$(2) > $(3) 2>&1 \
  || { cat $(3); echo "eco2: $(2) does not apply cleanly to $(1)"; exit 1; }; cat $(3)

.PHONY: eco2_base eco2_source eco2_edit eco2_patch

# Released sources with ECO 1's patch, which eco/clip_hold.patch is made against
eco2_base: $(ECO2_BASE)/applied

$(ECO2_BASE)/applied: $(ECO_PATCH) $(ECO_RELEASED)
	rm -rf $(ECO2_BASE)
	mkdir -p $(ECO2_BASE)
	cp -r $(ECO_FOLDERS) $(ECO2_BASE)/
	$(call eco2_apply,$(ECO2_BASE),$(ECO_PATCH),$(ECO2_DIR)/base_patch.log)
	touch $@

# Patched copy at K = 3 with the derivative's top module
eco2_source: $(ECO2_SOURCE)/applied

$(ECO2_SOURCE)/applied: $(ECO2_PATCH) $(ECO_PATCH) $(ECO_RELEASED)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO_FOLDERS) $(ECO2_SOURCE)/
	$(call eco2_apply,$(ECO2_SOURCE),$(ECO_PATCH),$(ECO2_DIR)/saturation_patch.log)
	$(call eco2_apply,$(ECO2_SOURCE),$(ECO2_PATCH),$(ECO2_DIR)/clip_hold_patch.log)
	sed -i -E 's/^(  localparam int K = )4;$$/\13;/' $(ECO2_SOURCE)/rtl/dpd_pkg.sv
	test "$$(grep -c '^  localparam int K = 3;$$' $(ECO2_SOURCE)/rtl/dpd_pkg.sv)" = 1 || { echo "eco2_source: K is not set to 3 in dpd_pkg.sv"; exit 1; }
	sed -E 's/^module ballarat_dpd$$/module $(K3_TOP)/' $(ECO2_SOURCE)/rtl/ballarat_dpd.sv > $(ECO2_SOURCE)/rtl/$(K3_TOP).sv
	rm $(ECO2_SOURCE)/rtl/ballarat_dpd.sv
	test "$$(grep -c '^module $(K3_TOP)$$' $(ECO2_SOURCE)/rtl/$(K3_TOP).sv)" = 1 || { echo "eco2_source: no module $(K3_TOP)"; exit 1; }
	sed -i -E 's/^  ballarat_dpd dut \(\.\*\);$$/  $(K3_TOP) dut (.*);/' $(ECO2_SOURCE)/tb/ballarat_dpd_tb.sv
	test "$$(grep -c '^  $(K3_TOP) dut (\.\*);$$' $(ECO2_SOURCE)/tb/ballarat_dpd_tb.sv)" = 1 || { echo "eco2_source: the testbench does not instantiate $(K3_TOP)"; exit 1; }
	! grep -n -w 'ballarat_dpd' $(ECO2_SOURCE)/rtl/*.sv $(ECO2_SOURCE)/tb/*.sv $(ECO2_SOURCE)/model/*.sv || { echo "eco2_source: the old top name is left above"; exit 1; }
	touch $@
	@echo "eco2_source: $(ECO2_SOURCE) holds the sources with both patches at K = 3 with top module $(K3_TOP)"

# Sources that the design description names in the patched copy come from eco2_source
$(filter $(ECO2_SOURCE)/%,$(DESIGN_FILES)): $(ECO2_SOURCE)/applied ;

# Editable copy at K = 4 with both patches, the input of eco2_patch; an existing copy is kept
eco2_edit: $(ECO2_BASE)/applied
	test -d $(ECO2_EDIT) || { mkdir -p $(ECO2_EDIT) && cp -r $(addprefix $(ECO2_BASE)/,$(ECO_FOLDERS)) $(ECO2_EDIT)/ \
	  && if [ -s $(ECO2_PATCH) ]; then $(call eco2_apply,$(ECO2_EDIT),$(ECO2_PATCH),$(ECO2_DIR)/edit_patch.log); fi; }
	@echo "eco2_edit: edit $(ECO2_EDIT), then run make eco2_patch"

# Renew the patch from the edited copy against the sources with ECO 1's patch, with a/ and b/ paths for -p1 and
# no dates. diff exits with 1 when the trees differ, and only 2 is an error.
eco2_patch: $(ECO2_BASE)/applied
	test -d $(ECO2_EDIT) || { echo "eco2_patch: no edited copy in $(ECO2_EDIT), run make eco2_edit first"; exit 1; }
	rm -rf $(ECO2_DIR)/diff
	mkdir -p $(ECO2_DIR)/diff/a $(ECO2_DIR)/diff/b
	cp -r $(addprefix $(ECO2_BASE)/,$(ECO_FOLDERS)) $(ECO2_DIR)/diff/a/
	cp -r $(addprefix $(ECO2_EDIT)/,$(ECO_FOLDERS)) $(ECO2_DIR)/diff/b/
	cd $(ECO2_DIR)/diff && { diff -ruN a b > patch.diff; test $$? -le 1; }
	sed -E -e '/^diff -ruN /d' -e 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(ECO2_DIR)/diff/patch.diff > $(ECO2_PATCH)
	test -s $(ECO2_PATCH) || { echo "eco2_patch: the edited copy equals the sources with ECO 1's patch"; exit 1; }
	grep '^+++ ' $(ECO2_PATCH)

# Synthesis of the copy, by the project's rule at the derivative's level, in a folder of its own
# The build folder is ECO 2's too, so that the derivative's steps beside it in CI never write the same files.
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/$(K3_TOP).v
ECO2_LEVEL = LEVEL=$(K3_TOP) BUILD_DIR=$(ECO2_DIR) DESIGN_DESCRIPTION=$(ECO2_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO2_SYNTH_DIR)

.PHONY: eco2_synth eco2_bench eco2_early eco2_scripts_rtl

eco2_synth: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory synth $(ECO2_LEVEL)

# Testbench runs of the copy
eco2_bench: $(ECO2_SOURCE)/applied
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(ECO2_DIR)/signoff/bench

# Early sign-off of the synthesized netlist, since the layout of ECO 2 is a metal change on the derivative's database
# and has no placement stage of its own
eco2_early: $(ECO2_SOURCE)/applied
	test -f $(ECO2_NETLIST) || { echo "eco2_early: $(ECO2_NETLIST) is missing, run make eco2_synth"; exit 1; }
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(or $(CI_CORES),4) --early $(ECO2_NETLIST) --out $(ECO2_DIR)/signoff/early

# Project's scripts on the copy's sources, as k3_scripts_rtl runs them for the derivative, writing under build/k3_eco2
# The derivative's testbench copies serve, since ECO 2 keeps its top module.
ECO2_ID_VERSION = 3
ECO2_SETTINGS = BUILD_DIR=$(ECO2_DIR) DESIGN_DESCRIPTION=$(ECO2_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO2_SYNTH_DIR) NETLIST=$(ECO2_NETLIST) \
  REPORT_RTL_DIR=$(ECO2_SOURCE)/rtl REPORTS_DIR=$(ECO2_DIR)/reports CHECKS_DIR=$(ECO2_DIR)/checks
ECO2_CORRELATOR_RTL = $(addprefix $(ECO2_SOURCE)/rtl/,dpd_pkg.sv dpd_clock_gate.sv dpd_correlator.sv)

eco2_scripts_rtl: $(ECO2_SOURCE)/applied $(K3_TEST_COPIES)
	@failed=""; \
	echo "eco2 scripts: four-state, RTL"; \
	$(MAKE) --no-print-directory four_state_rtl $(ECO2_SETTINGS) \
	  FOUR_STATE_BENCH=$(K3_TESTS)/four_state/four_state_tb.sv || failed="$$failed four_state_rtl"; \
	echo "eco2 scripts: ring pair, RTL, ID version $(ECO2_ID_VERSION) with $(K3_ID_TERMS) terms"; \
	$(MAKE) --no-print-directory ring_pair_rtl $(ECO2_SETTINGS) RING_PAIR_BENCH=$(K3_TESTS)/ring_pair/ring_pair_tb.sv \
	  RING_PAIR_ID_VERSION=$(ECO2_ID_VERSION) RING_PAIR_ID_TERMS=$(K3_ID_TERMS) || failed="$$failed ring_pair_rtl"; \
	echo "eco2 scripts: port reset"; \
	$(MAKE) --no-print-directory port_reset $(ECO2_SETTINGS) \
	  PORT_RESET_PROBE=$(K3_TESTS)/port_reset/port_reset_probe.sv || failed="$$failed port_reset"; \
	echo "eco2 scripts: accumulator reset"; \
	$(MAKE) --no-print-directory accumulator_reset $(ECO2_SETTINGS) || failed="$$failed accumulator_reset"; \
	echo "eco2 scripts: alignment valid flags"; \
	$(MAKE) --no-print-directory align_valid $(ECO2_SETTINGS) || failed="$$failed align_valid"; \
	echo "eco2 scripts: correlator"; \
	$(MAKE) --no-print-directory correlator $(ECO2_SETTINGS) CORRELATOR_RTL="$(ECO2_CORRELATOR_RTL)" || failed="$$failed correlator"; \
	echo "eco2 scripts: bench at K = 3 in the simulator"; \
	$(MAKE) --no-print-directory bench_k_all $(ECO2_SETTINGS) BENCH_K_VALUES=3 \
	  BENCH_K_PENDING_KEY=$(basename $(notdir $(ECO2_SIGNOFF_CONFIG))):bench || failed="$$failed bench_k_all"; \
	if [ -n "$$failed" ]; then echo "eco2 scripts on the sources: failed:$$failed"; exit 1; fi; \
	echo "eco2 scripts on the sources: every script passed"
