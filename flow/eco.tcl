# Timing repair on the routed database

# Load the routed design, or the first round's result
# The first round matches the ring clock and repairs setup and hold on the routed wires. The second times the first
# round's wires and repairs hold again where an endpoint is under the margin in either mode. A later ECO names its
# own stages, and a list of start cells that keep their places and sizes (DPD_ECO_KEEP).
set round $::env(DPD_ECO_ROUND)
set start [expr {[info exists ::env(DPD_ECO_START)] ? $::env(DPD_ECO_START) : [dict get {1 5_route 2 5_4_eco_1} $round]}]
set result [expr {[info exists ::env(DPD_ECO_RESULT)] ? $::env(DPD_ECO_RESULT) : [dict get {1 5_4_eco_1 2 5_4_eco} $round]}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb $start.sdc
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] test_mode.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set keep {}
if {[info exists ::env(DPD_ECO_KEEP)]} {
  set handle [open $::env(DPD_ECO_KEEP) r]
  set keep [split [string trim [read $handle]] \n]
  close $handle
}

# Time the extracted wires in both modes
read_spef [file join $::env(RESULTS_DIR) $start.spef]
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
timing_reports ${result}_in
use_test_mode
timing_reports ${result}_in_test
use_functional_mode
hold_against_margin "ECO round $round, before repair"

# Repair on extracted wires
set before [net_signatures]
remove_fillers
global_route -start_incremental

# Hold the start cells of a later ECO, so that repair only sizes and moves new cells
if {[llength $keep]} {
  puts "ECO round $round: [hold_start_cells $keep] start cells held"
}

# Bring the ring clock to the clk tree again on the extracted wires, which the clock tree's estimate misses.
# A later ECO keeps the start's ring clock.
if {$round == 1} {
  if {![llength $keep]} {
    source [file join [file dirname [info script]] ring_clock.tcl]
    match_ring_clock 5_4_eco 0
  }
  repair_design_helper
  repair_timing_helper
}

# Repair hold to a wider margin, because flat timing at the chip reads hold inside a block a few ps worse
# than the block alone. The margin goes into the hold uncertainty, as in the test mode below.
set_clock_uncertainty -hold [expr {8 + $::env(DPD_ECO_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.01 -verbose

# Repair hold in the test mode too, where both clocks capture together and the paths between them have hold checks
# The margin goes into the hold uncertainty here, that of each clock and that between the clocks, which holds the
# budget between the two clock pins.
use_test_mode
set_clock_uncertainty -hold [expr {8 + $::env(DPD_ECO_HOLD_MARGIN)}] [all_clocks]
foreach {launch capture} {clk ring_clk ring_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold \
    [expr {8 + $::clock_pin_budget + $::env(DPD_ECO_HOLD_MARGIN)}]
}
repair_timing -hold -hold_margin -0.01 -verbose
use_functional_mode
detailed_placement
if {[llength $keep]} { release_start_cells }
set after [net_signatures]

# Reroute the touched nets
set touched [unroute_touched $before $after]
puts "ECO: [llength $touched] nets touched"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
if {[llength $touched]} {
  detailed_route -output_drc [file join $::env(REPORTS_DIR) ${result}_drc.rpt] -droute_end_iter 64 -verbose 1
}

# Refill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database
# It is extracted and timed in sessions of their own.
write_db [file join $::env(RESULTS_DIR) $result.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) $result.sdc]
