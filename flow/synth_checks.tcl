# Constraint checks on the synthesized netlist

source [file join [file dirname [info script]] checks.tcl]
check_constraints_match $::env(DPD_FLOW_SDC)
check_constrained
