# crossings inside the partitions, which only a flat run of both levels sees; the partition's own SDC has the same

# The top's functional constraints already bound radio to core and free its hold, so only the shift mode, whose top
# constraints have no crossing, states that pair here.
if {$::flat_mode eq "shift"} {
    # sample FIFO words and pointers, and the core reset into the radio side
    set_max_delay -ignore_clock_latency -from [get_clocks radio_clk] -to [get_clocks core_clk] 8.695
    # the clocks are asynchronous, so no hold relation exists from radio to core
    set_false_path -hold -from [get_clocks radio_clk] -to [get_clocks core_clk]
}

# core to radio passes only through synchronizers, so the data delay alone is bounded
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks radio_clk] 8.695
# the clocks are asynchronous, so no hold relation exists from core to radio
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks radio_clk]
