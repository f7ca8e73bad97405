# Timing repair after placement

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]

# Repair within the same cells as the flow's own steps
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Checks through placement
check_constrained
check_supplies
check_scan_enable_tree

# Reports
timing_reports 3_place
vt_report 3_place
report_worst_slack -max
report_tns
