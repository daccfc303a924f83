# ackdet: the top level, with four ackdet_antenna partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top's share of 3% per rail; each partition keeps 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "radio_clk"
modes = ["func"]
period_ns = 101.725            # 9.8304 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# west edge: four sample ports on radio_clk
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

# south edge: configuration packets from the adjacent searcher
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge: decisions to the MAC across the die
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: 64 users at four fingers on each of four antennas
[[goal]]
figure = "bench_fingers_carried"
min = 1024

# outline at RTL freeze: 2,198.88 x 3,613.68 um, four partitions in a column beside the PLL keep-out
[[goal]]
figure = "die_area_um2"
max = 7947000
