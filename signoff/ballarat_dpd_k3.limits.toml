# Ballarat-DPD derivative K3 (three terms, six SRAMs): limits of the specification
# A flat ASAP7 macro at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold also at FF.
# The block's clocks, budgets, modes, layers, drop and goals, with a cell ceiling of its own and the outline derived from its first synthesis.

kind = "block"
kit = "asap7"

# Planned size is about 42,000 cells (the frozen RTL at K = 3, the saturation status and the spare cells); this is a ceiling of twice that.
cells = 84000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# Clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# West edge: live input from the channelizer
[[timing.port]]
name = "x_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# South edge: observation from the feedback decimator
[[timing.port]]
name = "obs_in_*"
modes = ["func"]
input_ns = [0.0, 0.445]

# East edge: corrected output to the DAC interface, 65% of the period
[[timing.port]]
name = "y_out_*"
modes = ["func"]
output_ns = [0.0, 0.578]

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

# Outline, derived from the first synthesis: die of 178.470 by 113.400 um (core 176.310 by 111.240 um, near 1.6:1 at 54%)
[[goal]]
figure = "die_area_um2"
min = 20237.5
max = 20239.5
