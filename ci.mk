# Continuous integration

CI_DIR ?= $(BUILD_DIR)/ci
# Jobs of the sign-off's steps: every core of the machine but one, at most 14. Layout keeps its own pinned threads.
CI_CORES := $(shell nproc | awk '{ n = $$1 - 1; print (n > 14) ? 14 : (n < 1 ? 1 : n) }')
SIGNOFF_BENCH = lock,design,bench,coverage

# Run one step, record its time, and stop at its failure
# Arguments: step name, command
ci_step = echo "== $(1)"; start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
  printf '%-16s %5d s  exit %d\n' $(1) $$seconds $$status >> $(CI_DIR)/times.txt; \
  echo "== $(1): exit $$status after $$seconds s"; test $$status -eq 0

.PHONY: ci ci_lanes ci_lane_block ci_lane_derivative ci_lane_eco2 ci_grade ci_eco1 ci_k3_bench ci_k3_flow ci_k3_steps \
  ci_eco2

# Half the cores for each of the two main lanes, and a quarter for ECO 2's lane beside them, whose steps take
# about a third of a main lane's time
CI_LANE_CORES := $(shell echo $(CI_CORES) | awk '{ n = int($$1 / 2); print (n < 1) ? 1 : n }')
CI_ECO2_CORES := $(shell echo $(CI_CORES) | awk '{ n = int($$1 / 4); print (n < 1) ? 1 : n }')

# Run three lanes side by side, each step of a lane in turn and each lane's output whole when it ends: the
# 1.125 GHz grade and ECO 1, the 1.25 GHz grade and the derivative K3, and ECO 2. Each level has its own build
# folder, and both K3 steps stay in one lane because they share its patched copy. ECO 2 builds its own copy.
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci_lanes CI_CORES=$(CI_LANE_CORES) CI_ECO2_CORES=$(CI_ECO2_CORES)
	@echo "ci: both grades, ECO 1, the derivative K3 and ECO 2 passed"

ci_lanes: ci_lane_block ci_lane_derivative ci_lane_eco2

ci_lane_block:
	@$(MAKE) --no-print-directory -j 1 ci_grade GRADE=1125
	@$(MAKE) --no-print-directory -j 1 ci_eco1

ci_lane_derivative:
	@$(MAKE) --no-print-directory -j 1 ci_grade GRADE=1250
	@$(MAKE) --no-print-directory -j 1 ci_k3_bench
	@$(MAKE) --no-print-directory -j 1 ci_k3_flow

ci_lane_eco2:
	@$(MAKE) --no-print-directory -j 1 ci_eco2 CI_CORES=$(CI_ECO2_CORES)

# ECO 1's patched copy: bench, coverage and mutants on its configuration, the accumulator reset check, and
# synthesis with equivalence to the patched RTL and the early sign-off of that netlist, since CI places no ECO
ci_eco1: CI_DIR = $(ECO_DIR)/ci
ci_eco1:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(call ci_step,eco_source,$(MAKE) --no-print-directory eco_source)
	@$(call ci_step,eco_bench,signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_CORES) --only $(SIGNOFF_BENCH) --out $(CI_DIR)/bench)
	@$(call ci_step,eco_mutants,signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_CORES) --only mutants --out $(CI_DIR)/mutants)
	@$(call ci_step,eco_accumulator,$(MAKE) --no-print-directory accumulator_reset DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) \
	  CHECKS_DIR=$(ECO_DIR)/checks)
	@$(call ci_step,eco_synthesis,$(MAKE) --no-print-directory eco_synth)
	@$(call ci_step,eco_equivalence,$(MAKE) --no-print-directory eco_equivalence)
	@$(call ci_step,eco_early,signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_CORES) --early $(ECO1_NETLIST) --out $(CI_DIR)/early)
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, ECO 1: $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"

# Derivative K3's patched copy at K = 3: its lock, design description, bench, coverage and mutants, the accumulator
# reset check, the alignment unit's valid flags, and the latency and throughput of its bench runs
ci_k3_bench: CI_DIR = $(K3_DIR)/ci

ci_k3_bench:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(call ci_step,k3_source,$(MAKE) --no-print-directory k3_source)
	@$(call ci_step,k3_bench,signoff run $(K3_SIGNOFF_CONFIG) -j $(CI_CORES) --only $(SIGNOFF_BENCH) --out $(CI_DIR)/bench)
	@$(call ci_step,k3_mutants,signoff run $(K3_SIGNOFF_CONFIG) -j $(CI_CORES) --only mutants --out $(CI_DIR)/mutants)
	@$(call ci_step,k3_accumulator,$(MAKE) --no-print-directory accumulator_reset $(K3_SETTINGS))
	@$(call ci_step,k3_align_valid,$(MAKE) --no-print-directory align_valid $(K3_SETTINGS))
	@$(call ci_step,k3_figures,$(MAKE) --no-print-directory report_figures $(K3_SETTINGS) BENCH_LOGS=$(CI_DIR)/bench/bench REPORTS_DIR=$(CI_DIR))
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, derivative K3: $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"

# ECO 2's copy with both patches at K = 3: its lock, design description, bench, coverage and mutants, the
# accumulator reset check, synthesis with equivalence to the patched RTL, and the early sign-off of that netlist.
# The early run's exception check on a netlist without scan chains stands in tb/pending with its reason.
ci_eco2: CI_DIR = $(ECO2_DIR)/ci

ci_eco2:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(call ci_step,eco2_source,$(MAKE) --no-print-directory eco2_source)
	@$(call ci_step,eco2_bench,signoff run $(ECO2_SIGNOFF_CONFIG) -j $(CI_CORES) --only $(SIGNOFF_BENCH) --out $(CI_DIR)/bench)
	@$(call ci_step,eco2_mutants,signoff run $(ECO2_SIGNOFF_CONFIG) -j $(CI_CORES) --only mutants --out $(CI_DIR)/mutants)
	@$(call ci_step,eco2_accumulator,$(MAKE) --no-print-directory accumulator_reset $(ECO2_SETTINGS))
	@$(call ci_step,eco2_synthesis,$(MAKE) --no-print-directory eco2_synth)
	@$(call ci_step,eco2_equivalence,$(MAKE) --no-print-directory eco2_equivalence)
	@$(call ci_step,eco2_early,signoff run $(ECO2_SIGNOFF_CONFIG) -j $(CI_CORES) --early $(ECO2_NETLIST) --out $(CI_DIR)/early)
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, ECO 2: $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"

# Steps of one grade
ci_grade:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(call ci_step,bench,signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(SIGNOFF_BENCH) --out $(CI_DIR)/bench)
	@$(call ci_step,mutants,signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only mutants --out $(CI_DIR)/mutants)
	@$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	@$(call ci_step,placement,$(MAKE) --no-print-directory place)
	@$(call ci_step,check_floorplan,$(MAKE) --no-print-directory check_floorplan)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(RESULTS)/3_place.def --out $(CI_DIR)/early)
	@$(call ci_step,four_state,$(MAKE) --no-print-directory four_state)
	@$(call ci_step,scan_shift,$(MAKE) --no-print-directory scan_shift)
	@$(call ci_step,ring_pair,$(MAKE) --no-print-directory ring_pair)
	@$(call ci_step,port_reset,$(MAKE) --no-print-directory port_reset)
	@$(call ci_step,accumulator,$(MAKE) --no-print-directory accumulator_reset)
	@$(call ci_step,align_valid,$(MAKE) --no-print-directory align_valid)
	@$(call ci_step,correlator,$(MAKE) --no-print-directory correlator)
	@$(call ci_step,bench_k,$(MAKE) --no-print-directory bench_k_all)
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, grade $(GRADE): $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"

# Derivative K3: its sources, synthesis, placement, the floorplan check, equivalence of the placed netlist and the
# early sign-off, in build/k3
ci_k3_flow:
	@$(MAKE) --no-print-directory ci_k3_steps LEVEL=ballarat_dpd_k3 CI_DIR=$(K3_DIR)/ci_flow

# Steps of the derivative through placement
ci_k3_steps:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(call ci_step,sources,$(MAKE) --no-print-directory k3_source)
	@$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	@$(call ci_step,placement,$(MAKE) --no-print-directory place)
	@$(call ci_step,check_floorplan,$(MAKE) --no-print-directory check_floorplan)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(RESULTS)/3_place.def --out $(CI_DIR)/early)
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, level $(LEVEL): $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"
