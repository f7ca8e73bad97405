# Test mode with a 10 ps budget between the clock pins

source /opt/signoff/sdc.tcl

# Test clocks
# The tester drives both clock pins from its one test clock, in phase, for shift and capture alike, so the two
# clocks are timed as one synchronous pair, with no exception between them. Each grade's sign-off configuration
# gives the shift period in ps among the mode's vars, and make passes the same value to the layout's test-mode
# timing and the reports, so stop when it is missing.
set shift_period [expr {[info exists ::env(DPD_SHIFT_PERIOD_PS)] ? $::env(DPD_SHIFT_PERIOD_PS) : ""}]
if {![string is integer -strict $shift_period] || $shift_period <= 0} {
  error "DPD_SHIFT_PERIOD_PS must be set to a whole number of ps, as each grade's sign-off configuration does"
}
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Budget between the two clock pins
# This copy of constraints/shift.sdc takes 10 ps where the chip needs 20 ps, so the paths between the clocks carry
# 37 ps of setup and 18 ps of hold uncertainty, and the scan timing report must stop on it.
set clock_pin_budget 10
foreach {launch capture} {clk ring_clk ring_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {27 + $clock_pin_budget}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $clock_pin_budget}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budget of half a period
set tester_budget [expr {$shift_period / 2}]
set dsp [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set dsp_inputs [get_ports {x_in_data[*] x_in_valid obs_in_data[*] obs_in_valid}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set dsp_outputs [get_ports {y_out_data[*] y_out_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

# DSP side ports
set_input_delay {*}$dsp -max $tester_budget $dsp_inputs
set_input_delay {*}$dsp -min 0 $dsp_inputs
set_output_delay {*}$dsp -max $tester_budget $dsp_outputs
set_output_delay {*}$dsp -min 0 $dsp_outputs

# Ring side ports
set_input_delay {*}$ring -max $tester_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $tester_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, each against the clock of the cell at its end of the chain. Chain 0 begins in the ring domain
# and ends in the DSP domain; every other chain stays in the DSP domain.
set_input_delay {*}$ring -max $tester_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$dsp -max $tester_budget [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dsp -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$dsp -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0 [get_ports {scan_out[*]}]

# Scan enable, timed to every scan cell and clock gate for both the shift and the capture cycle
set_input_delay {*}$dsp -max $tester_budget [get_ports scan_en]
set_input_delay {*}$dsp -min 0 [get_ports scan_en]

# Give scan_en two periods to scan_out. scan_en reaches scan_out only through the output gates, and the tester
# changes scan_en at least one shift period before it next compares scan_out, which the scan shift test asserts.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Clock the resets at no delay so that their paths have a start. Each is asynchronous and enters only a
# two-flop synchronizer, so its wire is bounded by one shift period with no hold relation.
set_input_delay {*}$dsp 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Bound the asynchronous resets by one shift period, as above.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The asynchronous resets have no hold relation to either clock, as above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
