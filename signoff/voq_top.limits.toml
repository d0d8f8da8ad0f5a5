# voq_top: the shared top with eight voq_slice partitions

kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port cells from the adjacent MAC
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# fabric links to the adapter across the die
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# grants and requests
[[timing.port]]
name = "gnt*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite register access
[[timing.port]]
name = "ahb*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload, slowest of the eight slices
[[goal]]
figure = "bench_slice_gbps_min"
min = 281.6

# selection to first word at the fabric pins, without contention
[[goal]]
figure = "bench_select_latency_cycles"
max = 6
