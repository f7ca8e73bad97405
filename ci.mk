# Continuous integration

CI_DIR ?= $(BUILD_DIR)/ci
CI_CORES ?= 8
SIGNOFF_BENCH = lock,design,bench,coverage

# Run one step, record its time, and stop at its failure
# Arguments: step name, command
ci_step = echo "== $(1)"; start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
  printf '%-16s %5d s  exit %d\n' $(1) $$seconds $$status >> $(CI_DIR)/times.txt; \
  echo "== $(1): exit $$status after $$seconds s"; test $$status -eq 0

.PHONY: ci ci_grade ci_eco1

# Run the steps for both speed grades, each in its own build folder
ci:
	@$(MAKE) --no-print-directory ci_grade GRADE=1125
	@$(MAKE) --no-print-directory ci_grade GRADE=1250
	@$(MAKE) --no-print-directory ci_eco1
	@echo "ci: both grades and ECO 1 passed"

# ECO 1's patched copy: its lock, design description and bench
ci_eco1:
	rm -rf $(ECO_DIR)/ci
	mkdir -p $(ECO_DIR)/ci
	$(MAKE) --no-print-directory eco_source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench --out $(ECO_DIR)/ci/bench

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
	@$(call ci_step,correlator,$(MAKE) --no-print-directory correlator)
	@$(call ci_step,bench_k,$(MAKE) --no-print-directory bench_k_all)
	@echo "== step times"
	@cat $(CI_DIR)/times.txt
	@echo "ci, grade $(GRADE): $$(wc -l < $(CI_DIR)/times.txt) passed, 0 failed"
