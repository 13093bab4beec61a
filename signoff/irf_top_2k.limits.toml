kind = "block"
kit = "ihp-sg13g2"
# short-range derivative: 1024x64 memories, 2,048 bins
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_video"]
modes = ["func"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_video"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# front end
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["in_*"]
driver = "sg13g2_buf_4"

# scan converter
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["out_*"]
load_ff = 20.0

# one bin per carrier per cycle, sustained
[[goal]]
figure = "bench_throughput_pct"
min = 100

# input port to output port, beyond the slot offset
[[goal]]
figure = "bench_max_latency_cycles"
max = 23

# die fixed at the derivative's RTL freeze: 8,076.00 um by 956.34 um
[[goal]]
figure = "die_area_um2"
min = 7722500
max = 7724500
