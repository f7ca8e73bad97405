# Timing repair on the routed database

# Load the routed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] test_mode.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Net pins and places
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Time the routed wires
read_spef [file join $::env(RESULTS_DIR) 5_route.spef]
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
timing_reports 5_4_eco_in

# Repair on extracted wires
set before [net_signatures]
remove_fillers
global_route -start_incremental

# Bring the ring clock to the clk tree again on the extracted wires, which the clock tree's estimate misses
source [file join [file dirname [info script]] ring_clock.tcl]
match_ring_clock 5_4_eco 0
repair_design_helper
repair_timing_helper

# Repair hold to a wider margin, because flat timing at the chip reads hold inside a block a few ps worse
# than the block alone. The margin goes into the hold uncertainty, as in the test mode below.
set_clock_uncertainty -hold [expr {8 + $::env(DPD_ECO_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.01 -verbose

# Repair hold in the test mode too, where both clocks capture together and the paths between them have hold checks
# The margin goes into the hold uncertainty here, that of each clock and that between the clocks, which holds the
# budget between the two clock pins.
use_test_mode
timing_reports 5_4_eco_in_test
set_clock_uncertainty -hold [expr {8 + $::env(DPD_ECO_HOLD_MARGIN)}] [all_clocks]
foreach {launch capture} {clk ring_clk ring_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold \
    [expr {8 + $::clock_pin_budget + $::env(DPD_ECO_HOLD_MARGIN)}]
}
repair_timing -hold -hold_margin -0.01 -verbose
use_functional_mode
detailed_placement
set after [net_signatures]

# Reroute the touched nets
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $touched] nets touched"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
if {[llength $touched]} {
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -droute_end_iter 64 -verbose 1
}

# Refill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database
write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_4_eco.sdc]

# Extract and time only after the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
read_spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
source $::env(DPD_FLOW_SDC)
timing_reports 5_4_eco
use_test_mode
timing_reports 5_4_eco_test
use_functional_mode
clock_tree_report 5_4_eco
sram_clock_report 5_4_eco
vt_report 5_4_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
