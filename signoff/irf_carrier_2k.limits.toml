kind = "block"
kit = "ihp-sg13g2"
# short-range derivative: 1024x64 memories, 2,048 bins
cells = 9000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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

# outline fixed at the derivative's RTL freeze: 1,605.12 um by 876.96 um
[[goal]]
figure = "die_area_um2"
min = 1407000
max = 1408300
