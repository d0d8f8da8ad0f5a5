# voq_slice: one port partition, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0
fakeram7_256x34 = 1.0
fakeram7_64x256 = 1.0
