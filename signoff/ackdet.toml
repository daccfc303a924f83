include = "signoff/ackdet.limits.toml"
design = "designs/ackdet.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ackdet/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ackdet/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ackdet/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ackdet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ackdet/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ackdet_antenna"
lef = "build/flow/results/ihp-sg13g2/ackdet_antenna/base/ackdet_antenna.lef"
gds = "build/flow/results/ihp-sg13g2/ackdet_antenna/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/ackdet_antenna/base/ackdet_antenna_slow.lib", typical = "build/flow/results/ihp-sg13g2/ackdet_antenna/base/ackdet_antenna_typ.lib", fast = "build/flow/results/ihp-sg13g2/ackdet_antenna/base/ackdet_antenna_fast.lib" }

# the scan ports in functional mode, held to the configuration port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties the top's own scan outputs low"
