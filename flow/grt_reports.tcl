# Reports at global route

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]

timing_reports 5_1_grt
clock_tree_report 5_1_grt
sram_clock_report 5_1_grt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
