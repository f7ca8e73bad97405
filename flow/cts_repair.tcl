# Timing repair after the clock tree

# Repair within the same cells as the flow's own steps
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] timing_reports.tcl]
timing_reports 4_cts
vt_report 4_cts
