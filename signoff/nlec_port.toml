include = "signoff/nlec_port.limits.toml"
design = "designs/nlec_port.json"

[files]
synth = "build/nlec_port/1_synth.v"
odb = "build/nlec_port/6_final.odb"
gds = "build/nlec_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlec_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlec_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains are stitched by placement in the flow"

# PORT BUDGETS
# The partition is registered on both sides of every port, so the top takes 60% of the period.
[[timing.port]]
name = ["tx_*", "err_*", "rep_*", "cfg_*", "cmd_*", "rsp_*", "rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# The partition is tested where it stands, in the top's bench, which also needs the score tables' model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
