include = "signoff/ackdet.limits.toml"
design = "designs/ackdet.json"
patience = 4

# the flow variants whose results are judged, the top's and the partition's (an ECO of the top is a variant of its
# own on the same partition)
[vars]
variant = "base"
partition_variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/ackdet/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ackdet/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ackdet/$variant/6_final.gds"

# The kit's extra DRC rules took over 1.5 hours on the top's 7.9 mm2, one of them unfinished, and a release leaves
# them out above 10,000 cells, as here.
[decks]
extra_rules = false

# Ten more runs of the design's bench, which already holds the twelve runs allowed: lanes whose last result waits
# at the result sender (single, together, behind), a USER packet whose payload follows its header only after a
# close (header), a finger across the inserted chips of both short PN codes (inserted), a finger written at once
# after a core reset alone (restart), and every lane slot across the states that a short PN zero detect can
# mistake, at both code steps (period_first, period_second and their odd runs).
[[extra_bench]]
top = "ackdet_tb"
files = ["tb/ackdet_tb.sv"]
plusargs = ["+test=single +radio_ns=20", "+test=together +radio_ns=20", "+test=behind +radio_ns=20",
            "+test=header +radio_ns=20", "+test=inserted +radio_ns=20", "+test=restart",
            "+test=period_first +radio_ns=20", "+test=period_first_odd +radio_ns=20",
            "+test=period_second +radio_ns=20", "+test=period_second_odd +radio_ns=20"]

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
lef = "build/flow/results/ihp-sg13g2/ackdet_antenna/$partition_variant/ackdet_antenna.lef"
gds = "build/flow/results/ihp-sg13g2/ackdet_antenna/$partition_variant/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/ackdet_antenna/$partition_variant/ackdet_antenna_slow.lib", typical = "build/flow/results/ihp-sg13g2/ackdet_antenna/$partition_variant/ackdet_antenna_typ.lib", fast = "build/flow/results/ihp-sg13g2/ackdet_antenna/$partition_variant/ackdet_antenna_fast.lib" }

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.stages"]
reason = "the core reset pin enters its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["radio_rst_n"]
to = ["u_reset_control.u_radio_sync.stages"]
reason = "the radio reset pin enters its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.u_radio_sync.stages[1]"]
to = ["u_reset_control.u_radio_in_core_sync.stages"]
reason = "the synchronized radio reset also resets the core domain, through a second reset synchronizer in core_clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_reset_control.u_radio_sync.stages[1]"]
to = ["u_antenna*.radio_rst_n"]
reason = "each partition takes the synchronized radio reset into core_clk through its own reset synchronizer, a crossing listed and checked at the partition's level"

# structure
[[allow]]
what = "constant_output"
names = ["dec_data[1]", "dec_data[2]", "dec_data[3]", "dec_data[4]", "dec_data[5]", "dec_data[6]", "dec_data[7]", "dec_data[8]"]
reason = "bits 8:1 of every decision word are zero by the word's format"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties the top's own scan outputs low"

# release 1.1 targets beside the specification's limits
# power at the typical corner from the workload, the four partitions included (release 1.0: 200.05 mW)
[[goal]]
figure = "power_mw"
max = 150.0

# cells as placed in the top (release 1.0: 44,767); the figure also counts antenna diodes, which the README's
# count leaves out
[[goal]]
figure = "placed_cells"
max = 41180
