include = "signoff/rtt_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtt_engine/synth.v"
odb = "build/rtt_engine/final.odb"
gds = "build/rtt_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# budgets of the ports that the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "t*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the ports are declared in the RTL with outputs tied low"

[power]
workload = "test=workload"
