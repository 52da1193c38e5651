# Bank partition, placed eight times in the slice
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[limits]
ir_drop_pct = 0.6                  # 0.75% at 1.25 times the workload's power, the partition's share of 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]
