include = "signoff/ackdet_antenna.limits.toml"
design = "designs/ackdet_antenna.json"

# the flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/ackdet_antenna/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ackdet_antenna/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ackdet_antenna/$variant/6_final.gds"

# Nine more runs of the design's bench, which already holds the twelve runs allowed: lanes whose last result
# waits at the result sender (single, together, behind), a finger across the inserted chips of both short PN codes
# (inserted), a finger written at once after a core reset alone (restart), and every lane slot across the states
# that a short PN zero detect can mistake, at both code steps (period_first, period_second and their odd runs).
# The top's run header tests the combiner, which is part of this bench, and is left out.
[[extra_bench]]
top = "ackdet_tb"
files = ["rtl/common/sram_64x64.sv", "rtl/top/*.sv", "tb/ackdet_tb.sv"]
plusargs = ["+test=single +radio_ns=20", "+test=together +radio_ns=20", "+test=behind +radio_ns=20",
            "+test=inserted +radio_ns=20", "+test=restart", "+test=period_first +radio_ns=20",
            "+test=period_first_odd +radio_ns=20", "+test=period_second +radio_ns=20",
            "+test=period_second_odd +radio_ns=20"]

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

# partition budget, revised once from flat timing (flow/ackdet_antenna/budget.tcl)
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# samples and the radio reset come straight from the top's west pins or its radio synchronizer
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 47.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "radio_rst_n"
modes = ["func"]
input_ns = [0.0, 46.9]
driver = "sg13g2_buf_4"
load_ff = 10

# the synchronized core reset from the top, across the die like the links
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in functional mode, with a budget of their own since the revision
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.1]
output_ns = [0.0, 12.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_context.ready", "u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the core side's ready into radio_clk, and the sample FIFO's Gray-coded pointers, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "a sample FIFO word and the write pointer that covers it leave at the same radio_clk edge, and the word is read only after the pointer has passed its two synchronizer flops, at least one core period later, while the maximum delay of 8.695 ns bounds the word's path to the buffer writer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["radio_rst_n"]
to = ["u_radio_reset_core.stages"]
reason = "the radio reset also resets the core side, through its own reset synchronizer in core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stages[1]"]
reason = "the core reset holds the FIFO's write side, through a reset synchronizer in radio_clk"

# structure
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]"]
reason = "bits 4:0 of every result-link word are zero by the word's format"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"

# release 1.1 targets beside the specification's limits
# power at the typical corner from the workload (release 1.0: 33.75 mW)
[[goal]]
figure = "power_mw"
max = 27.0

# cells as placed (release 1.0: 24,081); the figure also counts antenna diodes, which the README's count leaves out
[[goal]]
figure = "placed_cells"
max = 22150
