# Switch between the functional and the test mode's constraints

# Take off what only one mode sets
# The two modes share derates and the port environment, and each sets every port delay again without
# -add_delay, which replaces the other mode's. Only the exceptions and the test mode's uncertainty between the
# clocks need taking off.
proc clear_mode_constraints {} {
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
  unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
  unset_path_exceptions -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  unset_path_exceptions -from [get_ports scan_en]
  unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
  foreach {launch capture} {clk ring_clk ring_clk clk} {
    unset_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Time the test mode, where both clocks capture together
proc use_test_mode {} {
  clear_mode_constraints
  set ::clock_tree_built 1
  source [file join $::env(DPD_CONSTRAINTS) shift.sdc]
  set ::clock_pin_budget $clock_pin_budget
  set_propagated_clock [all_clocks]
}

# Time the functional mode again
proc use_functional_mode {} {
  clear_mode_constraints
  set ::clock_tree_built 1
  source $::env(DPD_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Print the worst hold slack at the fast corner of both modes against the ECO's hold margin
proc hold_against_margin {label} {
  set margin $::env(DPD_ECO_HOLD_MARGIN)
  set slacks {}
  foreach mode {functional test} {
    if {$mode eq "test"} { use_test_mode }
    set worst ""
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$mode eq "test"} { use_functional_mode }
    if {$worst eq ""} { error "$label: no hold path was found at the fast corner in the $mode mode" }
    lappend slacks $worst
  }
  lassign $slacks functional test
  set verdict [expr {min($functional, $test) < $margin ? "under" : "meets"}]
  puts [format "%s: worst hold at the fast corner %.1f ps functional, %.1f ps test mode, %s the %d ps margin" \
    $label $functional $test $verdict $margin]
}
