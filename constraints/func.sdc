# Ballarat-DPD functional mode

source /opt/signoff/sdc.tcl

# Stop unless the grade gives its period and port budgets
# Each grade's sign-off configuration sets them in ps among the mode's vars, and make passes the same values to
# synthesis, layout and the reports. No default is right for both grades.
foreach name {DPD_CLK_PERIOD_PS DPD_WEST_BUDGET_PS DPD_SOUTH_BUDGET_PS DPD_EAST_BUDGET_PS} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)] || $::env($name) <= 0} {
    error "$name must be set to a whole number of ps, as each grade's sign-off configuration does"
  }
}

# DSP clock
set period $::env(DPD_CLK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan enable low in this mode. Layout leaves it free (scan_en_free), so that the shift paths get hold repair too.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# West live input
set dsp [at_mean_arrival clk]
set_input_delay {*}$dsp -max $::env(DPD_WEST_BUDGET_PS) [get_ports {x_in_data[*] x_in_valid}]
set_input_delay {*}$dsp -min 0 [get_ports {x_in_data[*] x_in_valid}]

# South observation
set_input_delay {*}$dsp -max $::env(DPD_SOUTH_BUDGET_PS) [get_ports {obs_in_data[*] obs_in_valid}]
set_input_delay {*}$dsp -min 0 [get_ports {obs_in_data[*] obs_in_valid}]

# East corrected output
set_output_delay {*}$dsp -max $::env(DPD_EAST_BUDGET_PS) [get_ports {y_out_data[*] y_out_valid}]
set_output_delay {*}$dsp -min 0 [get_ports {y_out_data[*] y_out_valid}]

# North register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan inputs and outputs, each against the clock of the cell at its end of the chain. Chain 0 begins in the
# ring domain and ends in the DSP domain; every other chain stays in the DSP domain. The DSP side gets half a
# DSP period, rounded down to a whole ps.
set half_period [expr {$period / 2}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$dsp -max $half_period [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$dsp -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

# Scan ports in layout only
if {[info exists ::scan_en_free]} {

  # Give scan_en no late budget outside the block, because it changes only between 100 MHz shift cycles. At
  # half a DSP period its 7,300-pin tree missed the crossing bound and the clock gates' checks after the tree.
  set_input_delay {*}$dsp -max 0 [get_ports scan_en]
  set_input_delay {*}$dsp -min 0 [get_ports scan_en]
  set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  set_output_delay {*}$dsp -max $half_period [get_ports {scan_out[*]}]
  set_output_delay {*}$dsp -min 0 [get_ports {scan_out[*]}]

  # scan_en reaches scan_out only through the output gates. It is held low in functional use, so that path carries no
  # transition in this mode, and the test mode gives it two periods.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

  # Bound the scan_en tree by the test mode's half shift period rather than by the crossing bound of one DSP period,
  # which it takes from its ring_clk input delay and which left only about 355 ps for the tree after the clock tree.
  # scan_en changes only between shift cycles, and the test mode times it to every scan cell and clock gate.
  set shift_period [expr {[info exists ::env(DPD_SHIFT_PERIOD_PS)] ? $::env(DPD_SHIFT_PERIOD_PS) : ""}]
  if {![string is integer -strict $shift_period] || $shift_period <= 0} {
    error "DPD_SHIFT_PERIOD_PS must be set to a whole number of ps for layout"
  }
  set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports scan_en]
}

# Clock the resets at no delay so that their paths have a start. Each is asynchronous and enters only a
# two-flop synchronizer, so its wire is bounded by one DSP period with no hold relation.
set_input_delay {*}$dsp 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Bound the asynchronous resets by one DSP period, as above.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The asynchronous resets have no hold relation to either clock, as above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Only synchronized toggles and the data that they qualify pass from the DSP clock to the ring clock, so bound
# the crossing by one DSP period.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The qualified data are held stable until their toggle arrives, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the crossing from the ring clock to the DSP clock the same way.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation from the ring clock to the DSP clock, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
