include = "signoff/irf_top_2k.limits.toml"
design = "designs/irf_top_2k.json"
patience = 3

# The partition's views are those written from its finished layout. An
# early run on a placed partition points views at that stage's views with -D.
[vars]
views = "build/irf_carrier_2k/6_final"

[files]
synth = "build/irf_top_2k/1_synth.v"
def = "build/irf_top_2k/6_final.def"
gds = "build/irf_top_2k/6_final.gds"

# The sum mask's, the history clear's and the derivative's own directed runs.
# The main bench holds the twelve runs that the sign-off allows, so these run
# as a second bench of the same top.
[[extra_bench]]
top = "irf_tb"
files = ["build/short_range/model/irf_model.sv", "build/short_range/tb/irf_tests.sv", "build/short_range/tb/irf_tb.sv"]
plusargs = ["+test=exclude", "+test=exclude_timing", "+test=clear", "+test=clear_header", "+test=clear_reset",
  "+test=clear_traffic", "+test=short_back_to_back", "+test=short_header", "+test=short_last_bin"]

[[mode]]
name = "func"
sdc = ["constraints/irf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irf_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "irf_carrier_2k"
lef = "$views.lef"
gds = "$views.gds"
lib = { slow = "${views}_slow.lib", typical = "${views}_typ.lib", fast = "${views}_fast.lib" }
report = "build/signoff/irf_carrier_2k/report.json"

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
