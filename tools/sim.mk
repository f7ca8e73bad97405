# Four-state and scan shift simulations

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
SIMULATOR = poppy
SIM_SEED ?= 1
SIM_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# DSP clock period of the grade, from its design description
SIM_CLK_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])' 2>/dev/null)
SIM_CLK_PERIOD = +period_ns=$(or $(SIM_CLK_PERIOD_NS),$(error no clk period in $(DESIGN_DESCRIPTION)))

# Cell models for netlists
# The kit's models are RVT only. Each Vt flavour of a cell has the same function, so copies under the L and SL
# names serve for those cells; they are made in the build folder at run time.
SIM_CELL_DIR = $(CHECKS_DIR)/cells
SIM_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)

$(SIM_CELL_DIR)/cells.f: $(SIM_KIT_MODELS) tools/sim.mk
	test $(words $(SIM_KIT_MODELS)) -eq 6 || { echo "cell models: found $(words $(SIM_KIT_MODELS)) of the kit's 6 files"; exit 1; }
	rm -rf $(SIM_CELL_DIR)
	mkdir -p $(SIM_CELL_DIR)
	for model in $(SIM_KIT_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_CELL_DIR)/$${vt}_$$(basename $$model) || exit 1; \
	    echo $(SIM_CELL_DIR)/$${vt}_$$(basename $$model) >> $@.new; \
	  done; \
	done
	mv $@.new $@

# Run the simulator into a log, print it, and pass only on exit 0 with the testbench's own pass line
# Arguments: log, pass line, simulator arguments
sim_run = ( $(SIMULATOR) sim $(SIM_OPTIONS) $(3) 2>&1; echo $$? > $(1).status ) | tee $(1) \
  && test "$$(cat $(1).status)" = 0 && grep -q '^$(2)' $(1) \
  || { echo "simulation failed, see $(1)"; exit 1; }

# Four-state test of the RTL and of the synthesized netlist
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= $(DESIGN_FILES)
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/ballarat_dpd.v
FOUR_STATE_BENCH ?= tests/four_state/four_state_tb.sv

.PHONY: four_state four_state_rtl four_state_netlist
four_state: four_state_rtl four_state_netlist

four_state_rtl: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv
	mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: RTL"
	@$(call sim_run,$(FOUR_STATE_DIR)/rtl.log,FOUR-STATE PASS,--top four_state_tb $(FOUR_STATE_RTL) \
	  tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(FOUR_STATE_BENCH) $(SIM_CLK_PERIOD))

four_state_netlist: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: $(FOUR_STATE_NETLIST)"
	@$(call sim_run,$(FOUR_STATE_DIR)/netlist.log,FOUR-STATE PASS,--top four_state_tb -nospecify \
	  -f $(SIM_CELL_DIR)/cells.f tb/fakeram_256x64.sv $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) $(SIM_CLK_PERIOD))

# Scan shift test of a stitched netlist, the placed one unless SCAN_NETLIST names another
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(FLOW_DIR)/reports/asap7/ballarat_dpd/base/scan_chains.txt
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv

# Clock lags of the runs
# The tester drives clk and ring_clk in phase. At SS the clk tree arrives up to about 230 ps after the ring_clk
# tree, so the second run delays clk by 400 ps, beyond that offset, and only a lockup latch of the right phase
# keeps chain 0 intact.
SCAN_CLOCK_LAGS_PS = 0 400

.PHONY: scan_shift
scan_shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(SCAN_DIR)
	awk '/^chain [0-9]+ length [0-9]+ / { printf "+length%s=%s\n", $$2, $$4 }' $(SCAN_REPORT) > $(SCAN_DIR)/lengths.f
	test $$(wc -l < $(SCAN_DIR)/lengths.f) -eq 8 || { echo "scan shift: $(SCAN_REPORT) gives no 8 chain lengths"; exit 1; }
	@status=0; \
	for lag in $(SCAN_CLOCK_LAGS_PS); do \
	  echo "scan shift: $(SCAN_NETLIST), chain lengths from $(SCAN_REPORT), clk $$lag ps behind ring_clk"; \
	  log=$(SCAN_DIR)/scan_lag$$lag.log; \
	  if ( $(call sim_run,$$log,SCAN SHIFT PASS,--top scan_shift_tb -nospecify -f $(SIM_CELL_DIR)/cells.f \
	    tb/fakeram_256x64.sv $(SCAN_NETLIST) $(SCAN_BENCH) -f $(SCAN_DIR)/lengths.f +clock_lag_ps=$$lag) ); then \
	    grep -q "^SCAN SHIFT PASS: .*, clk $$lag ps behind ring_clk$$" $$log \
	      || { echo "scan shift: $$log has no pass at a clk lag of $$lag ps"; status=1; }; \
	  else \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan shift: every run passed, clk lags $(SCAN_CLOCK_LAGS_PS) ps"; \
	else echo "scan shift: failed, see $(SCAN_DIR)/scan_lag*.log"; exit 1; fi

# Ring reset between two nodes in series, on the RTL and on the synthesized netlist
RING_PAIR_DIR ?= $(CHECKS_DIR)/ring_pair
RING_PAIR_RTL ?= $(DESIGN_FILES)
RING_PAIR_NETLIST ?= $(SYNTH_DIR)/ballarat_dpd.v
RING_PAIR_BENCH ?= tests/ring_pair/ring_pair_tb.sv

# ID that node A must give: its version, and its term count where RING_PAIR_ID_TERMS is given
RING_PAIR_ID_VERSION ?= 1
RING_PAIR_ID_TERMS ?=
RING_PAIR_ID = +id_version=$(RING_PAIR_ID_VERSION) $(if $(RING_PAIR_ID_TERMS),+id_terms=$(RING_PAIR_ID_TERMS))

.PHONY: ring_pair ring_pair_rtl ring_pair_netlist
ring_pair: ring_pair_rtl ring_pair_netlist

ring_pair_rtl: $(RING_PAIR_RTL) $(RING_PAIR_BENCH) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv
	mkdir -p $(RING_PAIR_DIR)
	@echo "ring pair: RTL from $(dir $(firstword $(RING_PAIR_RTL)))"
	@$(call sim_run,$(RING_PAIR_DIR)/rtl.log,RING PAIR PASS,--top ring_pair_tb $(RING_PAIR_RTL) \
	  tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(RING_PAIR_BENCH) $(SIM_CLK_PERIOD) $(RING_PAIR_ID))

ring_pair_netlist: $(RING_PAIR_NETLIST) $(RING_PAIR_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(RING_PAIR_DIR)
	@echo "ring pair: $(RING_PAIR_NETLIST)"
	@$(call sim_run,$(RING_PAIR_DIR)/netlist.log,RING PAIR PASS,--top ring_pair_tb -nospecify \
	  -f $(SIM_CELL_DIR)/cells.f tb/fakeram_256x64.sv $(RING_PAIR_NETLIST) $(RING_PAIR_BENCH) $(SIM_CLK_PERIOD) \
	  $(RING_PAIR_ID))

# West and south valid registers against their pins through every DSP reset of the testbench's reset runs.
# The probe reaches the registers by their RTL names, so it runs on the RTL alone. The model and the testbench
# are those of the design description, so that a patched copy runs with its own.
PORT_RESET_DIR ?= $(CHECKS_DIR)/port_reset
PORT_RESET_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["files"]))' 2>/dev/null)
PORT_RESET_PROBE ?= tests/port_reset/port_reset_probe.sv
PORT_RESET_SOURCES = $(DESIGN_FILES) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(PORT_RESET_BENCH_FILES) \
  $(PORT_RESET_PROBE)
PORT_RESET_RUNS = seed=1 seed=2,ram_fill=ones seed=3,ram_fill=pattern

.PHONY: port_reset
port_reset: $(PORT_RESET_SOURCES)
	test $(words $(PORT_RESET_BENCH_FILES)) -eq 2 || { echo "port reset probe: $(DESIGN_DESCRIPTION) names no model and testbench"; exit 1; }
	mkdir -p $(PORT_RESET_DIR)
	@echo "port reset probe: RTL from $(dir $(firstword $(DESIGN_FILES))), $(PORT_RESET_BENCH_FILES)"
	@for run in $(PORT_RESET_RUNS); do \
	  log=$(PORT_RESET_DIR)/resets_$$run.log; \
	  echo "port reset probe: RTL, test=resets,$$run"; \
	  $(call sim_run,$$log,PORT RESET PASS,--top ballarat_dpd_tb $(PORT_RESET_SOURCES) +test=resets $(SIM_CLK_PERIOD) \
	    $$(echo $$run | sed 's/^/+/; s/,/ +/g')) || exit 1; \
	  grep -q '^BENCH PASS$$' $$log || { echo "port reset probe: the testbench failed, see $$log"; exit 1; }; \
	done

# Correlator accumulators held at zero from each DSP reset to their first product, by a check bound into every
# correlator of the RTL, through every run of the design description's testbench. The check reaches the accumulators
# by their RTL names, which the sign-off command's bench may not, so it runs here on the RTL alone, with the model and
# testbench of the design description. ACCUMULATOR_RESET_CORRELATOR names another correlator source, such as the bad
# input of tests/cases/accumulator_reset.
ACCUMULATOR_RESET_DIR ?= $(CHECKS_DIR)/accumulator_reset
ACCUMULATOR_RESET_CHECK = tests/accumulator_reset/dpd_accumulator_reset.sv
ACCUMULATOR_RESET_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["top"])' 2>/dev/null)
ACCUMULATOR_RESET_CORRELATOR ?= $(filter %/dpd_correlator.sv,$(DESIGN_FILES))
ACCUMULATOR_RESET_SOURCES = $(patsubst %/dpd_correlator.sv,$(ACCUMULATOR_RESET_CORRELATOR),$(DESIGN_FILES)) \
  tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(BENCH_K_FILES) $(ACCUMULATOR_RESET_CHECK)

# Sum the check's lines of one log: correlators, DSP resets, first products, edges held, failures
accumulator_reset_sums = awk -F', ' '/^accumulator reset check: / { split($$2, r, " "); split($$3, p, " "); \
  split($$4, e, " "); split($$5, f, " "); n++; if (r[1] > resets) resets = r[1]; products += p[1]; edges += e[1]; failures += f[1] } \
  END { printf "%d %d %d %d %d\n", n, resets, products, edges, failures }'

.PHONY: accumulator_reset
accumulator_reset: $(ACCUMULATOR_RESET_SOURCES) $(DESIGN_DESCRIPTION)
	test -n "$(BENCH_K_FILES)" && test -n "$(ACCUMULATOR_RESET_BENCH_TOP)" && test -n "$(ACCUMULATOR_RESET_CORRELATOR)" \
	  || { echo "accumulator reset: $(DESIGN_DESCRIPTION) names no bench files, no bench top or no correlator"; exit 1; }
	rm -rf $(ACCUMULATOR_RESET_DIR)
	mkdir -p $(ACCUMULATOR_RESET_DIR)
	python3 -c '$(BENCH_K_RUN_LIST)' > $(ACCUMULATOR_RESET_DIR)/runs.txt
	@echo "accumulator reset: $$(wc -l < $(ACCUMULATOR_RESET_DIR)/runs.txt) runs, RTL from $(dir $(firstword $(DESIGN_FILES))), correlator $(ACCUMULATOR_RESET_CORRELATOR)"
	@failed=0; products=0; \
	while read -r name arguments; do \
	  log=$(ACCUMULATOR_RESET_DIR)/run.$$name.log; \
	  $(SIMULATOR) sim $(SIM_OPTIONS) --top $(ACCUMULATOR_RESET_BENCH_TOP) $(ACCUMULATOR_RESET_SOURCES) $$arguments > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  set -- $$($(accumulator_reset_sums) $$log); \
	  correlators=$$1; resets=$$2; firsts=$$3; edges=$$4; failures=$$5; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log \
	    && [ $$correlators -gt 0 ] && [ $$failures -eq 0 ]; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  products=$$((products + firsts)); \
	  echo "accumulator reset, $$name: $$verdict, exit $$code, $$correlators correlators; DSP resets $$resets, first products after a reset $$firsts, correlator edges held at zero $$edges, failures $$failures"; \
	  grep -m 1 'accumulator reset check at' $$log; \
	done < $(ACCUMULATOR_RESET_DIR)/runs.txt; \
	if [ $$failed -gt 0 ]; then echo "ACCUMULATOR RESET FAIL: $$failed runs failed, see $(ACCUMULATOR_RESET_DIR)"; exit 1; \
	elif [ $$products -eq 0 ]; then echo "ACCUMULATOR RESET FAIL: no accumulator took a product after a DSP reset"; exit 1; \
	else echo "ACCUMULATOR RESET PASS: every run, $$products first products after a DSP reset"; fi

# Alignment unit's outputs against the specification's offsets and fill rule, with gaps in the valid flags at odd
# and even delays, on the RTL. Every term carries the same valid flag and the top takes only their AND, so a wrong
# flag of one term reaches no port, and the test drives dpd_align alone. The package and SRAM wrapper are those of
# the design description. ALIGN_VALID_ALIGN names another alignment source, such as the bad input of tests/cases/align_valid.
ALIGN_VALID_DIR ?= $(CHECKS_DIR)/align_valid
ALIGN_VALID_BENCH = tests/align_valid/align_valid_tb.sv
ALIGN_VALID_ALIGN ?= $(filter %/dpd_align.sv,$(DESIGN_FILES))
ALIGN_VALID_RTL = $(filter %/dpd_pkg.sv %/dpd_sram_256x64.sv,$(DESIGN_FILES)) $(ALIGN_VALID_ALIGN)

.PHONY: align_valid
align_valid: $(ALIGN_VALID_RTL) $(ALIGN_VALID_BENCH) tb/fakeram_256x64.sv $(DESIGN_DESCRIPTION)
	test $(words $(ALIGN_VALID_RTL)) -eq 3 || { echo "align valid: $(DESIGN_DESCRIPTION) gives no package, SRAM wrapper or alignment source"; exit 1; }
	mkdir -p $(ALIGN_VALID_DIR)
	@echo "align valid: package $(firstword $(ALIGN_VALID_RTL)), alignment $(ALIGN_VALID_ALIGN)"
	@$(call sim_run,$(ALIGN_VALID_DIR)/rtl.log,ALIGN VALID PASS,--top align_valid_tb $(ALIGN_VALID_RTL) \
	  tb/fakeram_256x64.sv $(ALIGN_VALID_BENCH))

# Correlator accumulators driven to their 40-bit limits, on the RTL
CORRELATOR_DIR ?= $(CHECKS_DIR)/correlator
CORRELATOR_RTL ?= rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv rtl/dpd_correlator.sv
CORRELATOR_BENCH ?= tests/correlator/correlator_tb.sv

.PHONY: correlator
correlator: $(CORRELATOR_RTL) $(CORRELATOR_BENCH) tb/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(CORRELATOR_DIR)
	@echo "correlator: RTL from $(dir $(lastword $(CORRELATOR_RTL)))"
	@$(call sim_run,$(CORRELATOR_DIR)/rtl.log,CORRELATOR PASS,--top correlator_tb $(CORRELATOR_RTL) \
	  tb/ICGx1_ASAP7_75t_L.sv $(CORRELATOR_BENCH) $(SIM_CLK_PERIOD))

# One run of the top testbench on the RTL, with the plusargs of RUN_FILE; it ends as the testbench ends it
BENCH_ONE_DIR ?= $(CHECKS_DIR)/bench_one

.PHONY: bench_one
bench_one: $(DESIGN_FILES) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv model/dpd_model.sv tb/ballarat_dpd_tb.sv
	test -f "$(RUN_FILE)" || { echo "bench_one: give a plusarg file, such as RUN_FILE=tests/cases/ring_clock/locked_to_clk.f"; exit 1; }
	mkdir -p $(BENCH_ONE_DIR)
	@$(call sim_run,$(BENCH_ONE_DIR)/$(basename $(notdir $(RUN_FILE))).log,BENCH PASS,--top ballarat_dpd_tb \
	  $(DESIGN_FILES) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv model/dpd_model.sv tb/ballarat_dpd_tb.sv -f $(RUN_FILE))

# Top testbench at each accepted term count
# K is a localparam of the package, which no parameter override reaches, so each run builds from a copy of the
# package with K changed in the build folder. The runs and the clock period are those of the design description.
BENCH_K_DIR ?= $(CHECKS_DIR)/bench_k
BENCH_K_VALUES ?= 2 3 4
BENCH_K_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["files"]))' 2>/dev/null)
BENCH_K_SOURCES = $(DESIGN_FILES) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(BENCH_K_FILES)
BENCH_K_PACKAGE = $(filter %/dpd_pkg.sv,$(DESIGN_FILES))
BENCH_K_RUN_DIR = $(BENCH_K_DIR)/k$(K)
BENCH_K_RUN_LIST = import json; design = json.load(open("$(DESIGN_DESCRIPTION)")); \
  period = design["clocks"][0]["period_ns"]; \
  [print(",".join(word.lstrip("+") for word in entry.split()), entry, f"+period_ns={period}") for entry in design["bench"]["plusargs"]]

# A failed run passes only where a row of the grade's bench check in tb/pending covers it, as in the sign-off, and
# only when every mismatch line of its log is the one that the row accepts. A row that covers no failed run fails.
BENCH_K_PENDING_KEY = $(basename $(notdir $(SIGNOFF_CONFIG))):bench

.PHONY: bench_k bench_k_all
bench_k: $(BENCH_K_SOURCES) $(DESIGN_DESCRIPTION) scripts/report_figures.py scripts/listed_misses.py tb/pending
	test -n "$(K)" || { echo "bench_k: give K, such as K=2"; exit 1; }
	rm -rf $(BENCH_K_RUN_DIR)
	mkdir -p $(BENCH_K_RUN_DIR)
	test -n "$(BENCH_K_FILES)" && test -n "$(BENCH_K_PACKAGE)" || { echo "bench_k: $(DESIGN_DESCRIPTION) names no bench files or package"; exit 1; }
	sed -E 's/(localparam int K = )[0-9]+;/\1$(K);/' $(BENCH_K_PACKAGE) > $(BENCH_K_RUN_DIR)/dpd_pkg.sv
	grep -q '^  localparam int K = $(K);' $(BENCH_K_RUN_DIR)/dpd_pkg.sv || { echo "bench_k: no K in $(BENCH_K_PACKAGE)"; exit 1; }
	python3 -c '$(BENCH_K_RUN_LIST)' > $(BENCH_K_RUN_DIR)/runs.txt
	@echo "bench at K = $(K): $$(wc -l < $(BENCH_K_RUN_DIR)/runs.txt) runs, package $(BENCH_K_RUN_DIR)/dpd_pkg.sv"
	@status=0; \
	while read -r name arguments; do \
	  log=$(BENCH_K_RUN_DIR)/run.$$name.log; \
	  $(SIMULATOR) sim $(SIM_OPTIONS) --top ballarat_dpd_tb \
	    $(patsubst $(BENCH_K_PACKAGE),$(BENCH_K_RUN_DIR)/dpd_pkg.sv,$(BENCH_K_SOURCES)) $$arguments > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  echo "$$name $$verdict" >> $(BENCH_K_RUN_DIR)/verdicts.txt; \
	  echo "bench at K = $(K), $$name: $$verdict, exit $$code, $$(awk '/^FIGURE / { printf "%s%s %s", separator, $$2, $$3; separator = ", " }' $$log)"; \
	done < $(BENCH_K_RUN_DIR)/runs.txt; \
	python3 scripts/listed_misses.py --pending tb/pending --key $(BENCH_K_PENDING_KEY) --verdicts $(BENCH_K_RUN_DIR)/verdicts.txt \
	  --logs $(BENCH_K_RUN_DIR) || status=1; \
	python3 scripts/report_figures.py --design $(DESIGN_DESCRIPTION) --logs $(BENCH_K_RUN_DIR) --out $(BENCH_K_RUN_DIR)/figures.txt || status=1; \
	listed=$$(grep -c ' FAIL$$' $(BENCH_K_RUN_DIR)/verdicts.txt); \
	if [ $$status -ne 0 ]; then echo "BENCH AT K = $(K) FAIL, see $(BENCH_K_RUN_DIR)"; exit 1; \
	elif [ $$listed -gt 0 ]; then echo "BENCH AT K = $(K) OPEN: $$listed failed runs stand in tb/pending"; \
	else echo "BENCH AT K = $(K) PASS"; fi

# Runs at every K and a table of their figures
bench_k_all:
	mkdir -p $(BENCH_K_DIR)
	@status=0; \
	for k in $(BENCH_K_VALUES); do \
	  $(MAKE) --no-print-directory bench_k K=$$k || status=1; \
	done; \
	{ \
	  echo "# generated by 'make bench_k_all' (tools/sim.mk) from the FIGURE lines of the runs in $(BENCH_K_DIR)/k*"; \
	  printf '%-3s %-13s %-16s %s\n' K runs_passed latency_cycles samples_per_cycle; \
	  for k in $(BENCH_K_VALUES); do \
	    directory=$(BENCH_K_DIR)/k$$k; \
	    runs=$$(cat $$directory/runs.txt 2>/dev/null | wc -l); \
	    passed=$$(grep -c ' pass$$' $$directory/verdicts.txt 2>/dev/null); \
	    latency=$$(cat $$directory/run.*.log 2>/dev/null | awk '$$1 == "FIGURE" && $$2 == "latency_cycles" { print $$3 }' | sort -u | paste -sd/ -); \
	    throughput=$$(cat $$directory/run.*workload*.log 2>/dev/null | awk '$$1 == "FIGURE" && $$2 == "samples_per_cycle" { print $$3 }'); \
	    printf '%-3s %-13s %-16s %s\n' $$k $$passed/$$runs $${latency:-none} $${throughput:-none}; \
	  done; \
	} > $(BENCH_K_DIR)/figures.txt; \
	cat $(BENCH_K_DIR)/figures.txt; \
	if [ $$status -ne 0 ]; then echo "BENCH AT EVERY K FAIL"; exit 1; \
	elif cat $(foreach k,$(BENCH_K_VALUES),$(BENCH_K_DIR)/k$(k)/verdicts.txt) | grep -q ' FAIL$$'; then \
	  echo "BENCH AT EVERY K OPEN: $(BENCH_K_VALUES), with failed runs that stand in tb/pending"; \
	else echo "BENCH AT EVERY K PASS: $(BENCH_K_VALUES)"; fi
