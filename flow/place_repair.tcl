# Timing repair after placement

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]

# Bar the flow's dont-use cells
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Check the placed design
check_constrained
check_supplies
check_scan_enable_tree

# Write the reports
timing_reports 3_place
vt_report 3_place
report_worst_slack -max
report_tns
