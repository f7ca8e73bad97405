# Switch between the functional and the test mode's constraints

# Take off every exception that either mode sets
# The two modes share derates and the port environment, and each sets every port delay again without
# -add_delay, which replaces the other mode's, so only the exceptions need taking off.
proc clear_mode_constraints {} {
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
  unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
  unset_path_exceptions -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
}

# Time the test mode, where both clocks capture together
proc use_test_mode {} {
  clear_mode_constraints
  set ::clock_tree_built 1
  source [file join $::env(DPD_CONSTRAINTS) shift.sdc]
  set_propagated_clock [all_clocks]
}

# Time the functional mode again
proc use_functional_mode {} {
  clear_mode_constraints
  set ::clock_tree_built 1
  source $::env(DPD_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
