# ackdet_antenna: the antenna partition, hardened once and placed four times.
# Its port budgets are the project's own and stand in its configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000

[limits]
ir_drop_pct = 2.0              # the partition's share of 3% per rail; the top keeps 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: 1,638.72 x 835.38 um, from 52% utilization of standard cells and macros
[[goal]]
figure = "die_area_um2"
max = 1369000
