# Layout settings of Ballarat-DPD

# Design and constraints
# The level's top module from the Makefile, ballarat_dpd or ballarat_dpd_k3, names the results folder too
export DESIGN_NAME = $(or $(DPD_TOP),ballarat_dpd)
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(DPD_NETLIST)
export SDC_FILE = $(DPD_HOME)/constraints/flow.sdc
export DPD_FLOW_SDC = $(SDC_FILE)
export DPD_CONSTRAINTS = $(DPD_HOME)/constraints
export NUM_CORES = 8

# Libraries, LVT first because the first Vt named gives the registers and clock buffers
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis checks
export POST_SYNTH_TCL = $(DPD_HOME)/flow/synth_checks.tcl

# Floorplan and power grid
export PRE_FLOORPLAN_TCL = $(DPD_HOME)/flow/dont_use.tcl
include $(DPD_CORE_SIZE)
export FOOTPRINT_TCL = $(DPD_HOME)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(DPD_HOME)/flow/floorplan.tcl
export TAPCELL_TCL = $(DPD_HOME)/flow/tapcell.tcl
export PDN_TCL = $(DPD_HOME)/flow/pdn.tcl
export POST_PDN_TCL = $(DPD_HOME)/flow/check_supply.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement and scan stitch
# Placement density of the grade, from the Makefile
export PLACE_DENSITY = $(DPD_PLACE_DENSITY)
export PRE_GLOBAL_PLACE_TCL = $(DPD_HOME)/flow/port_band.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DPD_HOME)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DPD_HOME)/flow/place_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(DPD_HOME)/flow/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -tree_buf BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L $(DPD_CTS_BOUNDS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DPD_HOME)/flow/cts_repair.tcl

# Repair hold to 5 ps at the clock tree and to 12 ps in the ECO, each through the clocks' hold uncertainty. The other
# repairs mend only endpoints that miss. At a margin of 0 or more the repair also pads endpoints that meet it
# narrowly, for up to half a percent of the area at each call, which the ECO's margin makes unnecessary.
export HOLD_SLACK_MARGIN = -0.01
export DPD_CTS_HOLD_MARGIN = 5
export DPD_ECO_HOLD_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Routing layers and reports
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(DPD_HOME)/flow/grt_reports.tcl

# Extra stage dependencies
DPD_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
$(DPD_RESULTS)/1_synth.odb: $(DPD_HOME)/flow/synth_checks.tcl $(DPD_HOME)/flow/checks.tcl
$(DPD_RESULTS)/2_1_floorplan.odb: $(DPD_HOME)/flow/dont_use.tcl $(DPD_HOME)/flow/floorplan.tcl $(DPD_HOME)/flow/plan.tcl $(DPD_HOME)/flow/pins.tcl $(DPD_HOME)/flow/netlist.tcl $(DPD_CORE_SIZE)
$(DPD_RESULTS)/2_4_floorplan_pdn.odb: $(DPD_HOME)/flow/check_supply.tcl
$(DPD_RESULTS)/3_3_place_gp.odb: $(DPD_HOME)/flow/port_band.tcl $(DPD_HOME)/flow/global_place.tcl $(DPD_HOME)/flow/scan_stitch.tcl $(DPD_HOME)/flow/netlist.tcl
ifeq ($(DPD_SPARES),1)
$(DPD_RESULTS)/3_3_place_gp.odb: $(DPD_HOME)/flow/spare_cells.tcl
endif
$(DPD_RESULTS)/3_5_place_dp.odb: $(DPD_HOME)/flow/place_repair.tcl $(DPD_HOME)/flow/timing_reports.tcl
$(DPD_RESULTS)/4_1_cts.odb: $(DPD_HOME)/flow/cts_setup.tcl $(DPD_HOME)/flow/cts_repair.tcl $(DPD_HOME)/flow/sram_clocks.tcl $(DPD_HOME)/flow/ring_clock.tcl $(DPD_HOME)/flow/clock_queries.tcl $(DPD_HOME)/flow/scan_reorder.tcl
$(DPD_RESULTS)/5_1_grt.odb: $(DPD_HOME)/flow/grt_reports.tcl $(DPD_HOME)/flow/timing_reports.tcl $(DPD_HOME)/flow/sram_clocks.tcl
