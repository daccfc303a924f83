# crossings inside the partitions, which only a flat run of both levels sees; the partition's own SDC has the same

# sample FIFO words and pointers, and the core reset into the radio side
set_max_delay -ignore_clock_latency -from [get_clocks radio_clk] -to [get_clocks core_clk] 8.695
# the same crossings the other way
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks radio_clk] 8.695
# the clocks are asynchronous, so no hold relation exists from radio to core
set_false_path -hold -from [get_clocks radio_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists from core to radio
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks radio_clk]
