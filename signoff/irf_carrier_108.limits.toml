kind = "block"
kit = "ihp-sg13g2"
cells = 9000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# 108 MHz grade
[[timing.clock]]
name = ["clk_video"]
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_video"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# outline fixed at RTL freeze: 1,605.12 um by 1,455.30 um
[[goal]]
figure = "die_area_um2"
min = 2335000
max = 2337000
