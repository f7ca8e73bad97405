# Timing of the repaired database

# Load the result of the last round with its extracted wires
set result [expr {[info exists ::env(DPD_ECO_RESULT)] ? $::env(DPD_ECO_RESULT) : "5_4_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $result.odb $result.sdc
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] test_mode.tcl]
read_spef [file join $::env(RESULTS_DIR) $result.spef]
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)

# Report both modes, the clock trees and the Vt mix
timing_reports $result
use_test_mode
timing_reports ${result}_test
use_functional_mode
hold_against_margin "ECO result"
clock_tree_report $result
sram_clock_report $result
vt_report $result
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
