# Four-state and scan shift simulations

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
SIMULATOR = poppy
SIM_SEED ?= 1
SIM_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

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
FOUR_STATE_BENCH = tests/four_state/four_state_tb.sv

.PHONY: four_state four_state_rtl four_state_netlist
four_state: four_state_rtl four_state_netlist

four_state_rtl: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv
	mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: RTL"
	@$(call sim_run,$(FOUR_STATE_DIR)/rtl.log,FOUR-STATE PASS,--top four_state_tb $(FOUR_STATE_RTL) \
	  tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(FOUR_STATE_BENCH))

four_state_netlist: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: $(FOUR_STATE_NETLIST)"
	@$(call sim_run,$(FOUR_STATE_DIR)/netlist.log,FOUR-STATE PASS,--top four_state_tb -nospecify \
	  -f $(SIM_CELL_DIR)/cells.f tb/fakeram_256x64.sv $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH))

# Scan shift test of a stitched netlist, the placed one unless SCAN_NETLIST names another
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(FLOW_DIR)/reports/asap7/ballarat_dpd/base/scan_chains.txt
SCAN_BENCH = tests/scan/scan_shift_tb.sv

.PHONY: scan_shift
scan_shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(SCAN_DIR)
	awk '/^chain [0-9]+ length [0-9]+ / { printf "+length%s=%s\n", $$2, $$4 }' $(SCAN_REPORT) > $(SCAN_DIR)/lengths.f
	test $$(wc -l < $(SCAN_DIR)/lengths.f) -eq 8 || { echo "scan shift: $(SCAN_REPORT) gives no 8 chain lengths"; exit 1; }
	@echo "scan shift: $(SCAN_NETLIST), chain lengths from $(SCAN_REPORT)"
	@$(call sim_run,$(SCAN_DIR)/scan.log,SCAN SHIFT PASS,--top scan_shift_tb -nospecify \
	  -f $(SIM_CELL_DIR)/cells.f tb/fakeram_256x64.sv $(SCAN_NETLIST) $(SCAN_BENCH) -f $(SCAN_DIR)/lengths.f)

# Ring reset between two nodes in series, on the RTL and on the synthesized netlist
RING_PAIR_DIR ?= $(CHECKS_DIR)/ring_pair
RING_PAIR_RTL ?= $(DESIGN_FILES)
RING_PAIR_NETLIST ?= $(SYNTH_DIR)/ballarat_dpd.v
RING_PAIR_BENCH = tests/ring_pair/ring_pair_tb.sv

.PHONY: ring_pair ring_pair_rtl ring_pair_netlist
ring_pair: ring_pair_rtl ring_pair_netlist

ring_pair_rtl: $(RING_PAIR_RTL) $(RING_PAIR_BENCH) tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv
	mkdir -p $(RING_PAIR_DIR)
	@echo "ring pair: RTL from $(dir $(firstword $(RING_PAIR_RTL)))"
	@$(call sim_run,$(RING_PAIR_DIR)/rtl.log,RING PAIR PASS,--top ring_pair_tb $(RING_PAIR_RTL) \
	  tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv $(RING_PAIR_BENCH))

ring_pair_netlist: $(RING_PAIR_NETLIST) $(RING_PAIR_BENCH) tb/fakeram_256x64.sv $(SIM_CELL_DIR)/cells.f
	mkdir -p $(RING_PAIR_DIR)
	@echo "ring pair: $(RING_PAIR_NETLIST)"
	@$(call sim_run,$(RING_PAIR_DIR)/netlist.log,RING PAIR PASS,--top ring_pair_tb -nospecify \
	  -f $(SIM_CELL_DIR)/cells.f tb/fakeram_256x64.sv $(RING_PAIR_NETLIST) $(RING_PAIR_BENCH))
