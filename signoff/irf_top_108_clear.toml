include = "signoff/irf_top_108.limits.toml"
design = "designs/irf_top_108_clear.json"
patience = 3

# The partition's views are those written from its finished layout. An
# early run on a placed partition points views at that stage's views with -D.
[vars]
views = "build/irf_carrier_108/6_final"

[files]
synth = "build/irf_top_108_clear/1_synth.v"
def = "build/irf_top_108_clear/6_final.def"
gds = "build/irf_top_108_clear/6_final.gds"

# Release 1.4's history clear is a metal-only ECO on the grade's routed top
# with spare cells. Every cell of the base keeps its master and place, fill
# included, and the top metals keep every shape.
[frozen]
start = "build/irf_top_108/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "CFG_CLEAR is wired from the base's spare cells on Metal5 and below, so the base layers and the top metals stay as the 108 MHz base has them"

# The sum mask's and the history clear's directed runs, at the grade's clock.
# The release bench holds the twelve runs that the sign-off allows, so these
# run as a second bench of the same top. clear_standby waits out a standby
# of 2^20 cycles, too long for this bench, and runs in make clear-runs and
# clear-gate-runs instead.
[[extra_bench]]
top = "irf_tb"
files = ["build/history_clear/model/irf_model.sv", "build/history_clear/tb/irf_tests.sv", "build/history_clear/tb/irf_tb.sv"]
plusargs = ["+test=exclude", "+test=exclude_timing", "+test=clear", "+test=clear_header", "+test=clear_reset", "+test=clear_traffic"]

# ECO size
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/irf_top.sdc"]
vars = { IRF_GRADE = "108" }

[[mode]]
name = "shift"
sdc = ["constraints/irf_top.sdc"]
vars = { IRF_GRADE = "108" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "irf_carrier"
lef = "$views.lef"
gds = "$views.gds"
lib = { slow = "${views}_slow.lib", typical = "${views}_typ.lib", fast = "${views}_fast.lib" }
report = "build/signoff/irf_carrier_108/report.json"

# In shift the link ports keep the front end's and the scan converter's
# budgets, against the slower clock.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 5.8]

# The tester's side of the scan and test pins. The partitions' own scan
# ports take 6.0 ns of the period from outside, of which the south strip
# takes what the tester leaves.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "clk_video"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
load_ff = 20.0

# The top's own four chains are stitched in layout, after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# In test_mode the pin bypasses the synchronizer, which the case analysis of
# func holds off.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_carrier*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-stage synchronizer u_reset, which the partition's sign-off judges"

# In test_mode rst_n bypasses the synchronizers and clears every register
# straight from the pin. The tester holds it high through shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode rst_n drives every register's reset from the pin, and the tester holds it high through every shift and capture cycle"
