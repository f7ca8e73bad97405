# Timing repair after the clock tree

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] ring_clock.tcl]

# Bar the flow's dont-use cells
set_dont_use $::env(DONT_USE_CELLS)

# Balance branches, hang SRAM clocks, delay the ring clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_gated_branches
hang_sram_clocks $::sram_clock_sources
match_ring_clock 4_cts_built 1
detailed_placement
estimate_parasitics -placement
sram_clock_report 4_cts_built

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
estimate_parasitics -placement
clock_tree_report 4_cts_built

# Reorder the scan chains on the built tree
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder
estimate_parasitics -placement

# Repair setup
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Repair hold to the stage's margin, held in the clocks' hold uncertainty until the constraints are read again
set_clock_uncertainty -hold [expr {8 + $::env(DPD_CTS_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.01 -verbose
source $::env(DPD_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# Write the reports
timing_reports 4_cts
vt_report 4_cts
clock_tree_report 4_cts
sram_clock_report 4_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
