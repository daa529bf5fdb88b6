kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "meta_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "fbw_*"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "mb_lane_cycles"
value = "bench_mb_cycles * bench_lanes"
max = 1024

[[goal]]
figure = "die_area_um2"
max = 3310609
