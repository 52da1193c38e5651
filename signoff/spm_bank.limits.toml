# Bank partition, placed eight times in the slice
kind = "block"
kit = "asap7"
cells = 31000                      # planned size: 31,028 at first synthesis with WCB_ENTRIES at its least, 4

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

[[goal]]
figure = "die_area_um2"
max = 16000                        # the 1.5:1 outline at 54% starting utilization (15,306 um2 at freeze), with room for the boundary registers
