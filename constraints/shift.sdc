# Ballarat-DPD scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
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

# Hold scan enable high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budget of half a period
set dsp [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set dsp_inputs [get_ports {x_in_data[*] x_in_valid obs_in_data[*] obs_in_valid}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set dsp_outputs [get_ports {y_out_data[*] y_out_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set scan_outputs [get_ports {scan_out[*]}]

# DSP side ports
set_input_delay {*}$dsp -max 5000 $dsp_inputs
set_input_delay {*}$dsp -min 0 $dsp_inputs
set_output_delay {*}$dsp -max 5000 $dsp_outputs
set_output_delay {*}$dsp -min 0 $dsp_outputs

# Ring side ports
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports against both clocks
set_input_delay {*}$dsp -max 5000 $scan_inputs
set_input_delay {*}$dsp -min 0 $scan_inputs
set_input_delay {*}$ring -max 5000 -add_delay $scan_inputs
set_input_delay {*}$ring -min 0 -add_delay $scan_inputs
set_output_delay {*}$dsp -max 5000 $scan_outputs
set_output_delay {*}$dsp -min 0 $scan_outputs
set_output_delay {*}$ring -max 5000 -add_delay $scan_outputs
set_output_delay {*}$ring -min 0 -add_delay $scan_outputs

# Clock the resets at no delay so that their paths have a start. Each is asynchronous and enters only a
# two-flop synchronizer, so its wire is bounded by one shift period with no hold relation.
set_input_delay {*}$dsp 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Bound the asynchronous resets by one shift period, as above.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The asynchronous resets have no hold relation to either clock, as above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Functional transfers between the clocks are qualified by synchronizers, and a chain that changes clock
# passes a lockup latch that launches half a period late, so bound the crossing by one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation from the DSP clock to the ring clock, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the crossing from the ring clock to the DSP clock the same way.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation from the ring clock to the DSP clock, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
