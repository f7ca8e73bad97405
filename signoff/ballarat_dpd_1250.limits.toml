# Ballarat-DPD, 1.25 GHz speed grade: limits of the specification
# The same block, function, outline and SRAMs as the 1.125 GHz grade, with the DSP clock at 800 ps.
# A flat ASAP7 macro at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold also at FF.

kind = "block"
kit = "asap7"

# Planned size is about 53,000 cells; this is a ceiling of twice that.
cells = 106000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# 4 mW per SRAM at 1.125 GHz, scaled with the clock and rounded up
macro_mw = { fakeram_256x64 = 4.5 }

# Clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets keep their share of the period: west 45%, south 50%, east 65%
# West edge: live input from the channelizer
[[timing.port]]
name = "x_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# South edge: observation from the feedback decimator
[[timing.port]]
name = "obs_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# East edge: corrected output to the DAC interface, 65% of the period
[[timing.port]]
name = "y_out_*"
modes = ["func"]
output_ns = [0.0, 0.520]

# North edge: register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

# Scan shift: half of the 10 ns shift period outside the block, both ways
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port: a mid-size driver and the load of a short wire at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one complex sample per cycle, for any K
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Latency: live input to DAC output, 10 cycles at most, and fixed
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of the 1.125 GHz grade, so that the chip's floorplan takes either grade: die of 195.642 by 123.660 um
[[goal]]
figure = "die_area_um2"
min = 24192.0
max = 24194.0
