# Slice top level with eight hardened bank partitions
kind = "block"
kit = "asap7"
cells = 49000                      # planned top logic: 49,043 at first synthesis, most of it the two 16-entry flit FIFOs

[limits]
ir_drop_pct = 1.8                  # 2.25% at 1.25 times the workload's power, the top's share of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["clk_ahb"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["local_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_local_accept_pct"
min = 100

[[goal]]
figure = "bench_flit_accept_pct"
min = 100

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 211000                       # eight partition outlines at their goal, channels of at most 12 um and the 90 um spine (203,834 um2 at freeze)
