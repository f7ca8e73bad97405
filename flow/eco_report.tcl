# Timing of the repaired database

# Load the result of the last round with its extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] test_mode.tcl]
read_spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)

# Report both modes, the clock trees and the Vt mix
timing_reports 5_4_eco
use_test_mode
timing_reports 5_4_eco_test
use_functional_mode
hold_against_margin "ECO result"
clock_tree_report 5_4_eco
sram_clock_report 5_4_eco
vt_report 5_4_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
