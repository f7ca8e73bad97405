# Test mode without the budget between the clock pins

source [file join [file dirname [info script]] .. .. .. constraints shift.sdc]

# Take the budget off again, so that the paths between the clocks carry only each clock's own uncertainty
foreach {launch capture} {clk ring_clk ring_clk clk} {
  unset_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture]
}
