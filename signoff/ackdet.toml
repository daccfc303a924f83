include = "signoff/ackdet.limits.toml"
design = "designs/ackdet.json"
patience = 4

[files]
synth = "build/ackdet/results/base/1_synth.v"
odb = "build/ackdet/results/base/6_final.odb"
gds = "build/ackdet/results/base/6_final.gds"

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
lef = "build/ackdet_antenna/views/ackdet_antenna.lef"
gds = "build/ackdet_antenna/results/base/6_final.gds"
lib = { slow = "build/ackdet_antenna/views/ackdet_antenna_slow.lib", typical = "build/ackdet_antenna/views/ackdet_antenna_typ.lib", fast = "build/ackdet_antenna/views/ackdet_antenna_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties the top's own scan outputs low"
