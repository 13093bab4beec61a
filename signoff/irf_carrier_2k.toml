include = "signoff/irf_carrier_2k.limits.toml"
design = "designs/irf_carrier_2k.json"

# Release 1.6, the short-range derivative: release 1.5's function with both
# ECO functions in its RTL, 2,048 bins in 1024x64 memories, at 86.4 MHz.

[files]
synth = "build/irf_carrier_2k/1_synth.v"
def = "build/irf_carrier_2k/6_final.def"
gds = "build/irf_carrier_2k/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irf_carrier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irf_carrier.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Every data port is a register-to-register crossing over a 30 um channel,
# with 6.0 ns of the period left to the neighbour and the wire.
[[timing.port]]
name = ["lane_in_*", "res_in_*", "cfg_in_*", "scan_in*", "scan_en", "test_mode"]
input_ns = [0.1, 6.0]

[[timing.port]]
name = ["lane_out_*", "res_out_*", "cfg_out_*", "scan_out*"]
output_ns = [-0.1, 6.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# In test_mode the pin bypasses the synchronizer, which the case analysis of
# func holds off.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage1", "u_reset.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset"

# In test_mode rst_n bypasses the synchronizers and clears every register
# straight from the pin. The tester holds it high through shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode rst_n drives every register's reset from the pin, and the tester holds it high through every shift and capture cycle"
