include = "signoff/ackdet_antenna.limits.toml"
design = "designs/ackdet_antenna.json"

[files]
synth = "build/ackdet_antenna/results/base/1_synth.v"
odb = "build/ackdet_antenna/results/base/6_final.odb"
gds = "build/ackdet_antenna/results/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ackdet_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ackdet_antenna/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's user-state memory, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# partition budget, first version: 6.1 ns outside on every link port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 46.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"
