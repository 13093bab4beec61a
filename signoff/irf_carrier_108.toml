include = "signoff/irf_carrier_108.limits.toml"
design = "designs/irf_carrier_108.json"

# Release 1.3, the 108 MHz grade of release 1.2, built in full from release
# 1.2's RTL. Chip integration takes it as a drop-in for the 86.4 MHz
# partition, so its outline and pins are those of release 1.2's.
[frozen]
start = "build/irf_carrier/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 108 MHz partition is a drop-in for the 86.4 MHz one: same outline, ports, pins and pin order"

[files]
synth = "build/irf_carrier_108/1_synth.v"
def = "build/irf_carrier_108/6_final.def"
gds = "build/irf_carrier_108/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irf_carrier.sdc"]
vars = { IRF_GRADE = "108" }

[[mode]]
name = "shift"
sdc = ["constraints/irf_carrier.sdc"]
vars = { IRF_GRADE = "108" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Every link port is a register-to-register crossing over a 30 um channel,
# with 4.8 ns of the 9.259 ns period left to the neighbour and the wire. The
# scan and test ports keep 6.0 ns, as in the 86.4 MHz grade, against the
# shift clock.
[[timing.port]]
name = ["lane_in_*", "res_in_*", "cfg_in_*"]
input_ns = [0.1, 4.8]

[[timing.port]]
name = ["lane_out_*", "res_out_*", "cfg_out_*"]
output_ns = [-0.1, 4.8]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.1, 6.0]

[[timing.port]]
name = ["scan_out*"]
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
