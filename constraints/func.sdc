# Ballarat-DPD functional mode

source /opt/signoff/sdc.tcl

# DSP clock
create_clock -name clk -period 889 [get_ports clk]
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

# Scan enable is held low in this mode. Layout leaves it free (scan_en_free), so that the shift paths get hold repair too.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# West: live input
set dsp [at_mean_arrival clk]
set_input_delay {*}$dsp -max 400 [get_ports {x_in_data[*] x_in_valid}]
set_input_delay {*}$dsp -min 0 [get_ports {x_in_data[*] x_in_valid}]

# South: observation
set_input_delay {*}$dsp -max 445 [get_ports {obs_in_data[*] obs_in_valid}]
set_input_delay {*}$dsp -min 0 [get_ports {obs_in_data[*] obs_in_valid}]

# East: corrected output
set_output_delay {*}$dsp -max 578 [get_ports {y_out_data[*] y_out_valid}]
set_output_delay {*}$dsp -min 0 [get_ports {y_out_data[*] y_out_valid}]

# North: register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# North: scan input, at half the DSP period against each clock that its chains reach
set_input_delay {*}$dsp -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$dsp -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$ring -max 444 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_in[*]}]

# North: scan enable and scan output, constant in this mode and timed in layout only
if {[info exists ::scan_en_free]} {

  # scan_en changes only between shift cycles at 100 MHz, so layout gives it no late budget outside the block. At 444 ps its
  # 7,300-pin tree missed the crossing bound and the clock gates' checks after the tree, and repair spent itself there.
  set_input_delay {*}$dsp -max 0 [get_ports scan_en]
  set_input_delay {*}$dsp -min 0 [get_ports scan_en]
  set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  set_output_delay {*}$dsp -max 444 [get_ports {scan_out[*]}]
  set_output_delay {*}$dsp -min 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$ring -max 444 -add_delay [get_ports {scan_out[*]}]
  set_output_delay {*}$ring -min 0 -add_delay [get_ports {scan_out[*]}]

  # scan_en reaches scan_out only through the output gates, and it is constant in both the functional and the shift mode, so that path does not exist in use.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Resets: each is asynchronous and enters only a two-flop synchronizer. It gets a clock at no delay so that its path has a start,
# and its wire is bounded by one DSP period with no hold relation.
set_input_delay {*}$dsp 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Resets: asynchronous, bounded by one DSP period as above.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Resets: no hold relation to either clock, as above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings: only synchronized toggles and the data that they qualify pass from the DSP clock to the ring clock, bounded by one DSP period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Crossings: the qualified data are held stable until their toggle arrives, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Crossings: the same holds from the ring clock to the DSP clock.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Crossings: no hold relation from the ring clock to the DSP clock, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
