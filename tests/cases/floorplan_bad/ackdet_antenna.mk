# partition settings with the signal routing allowed onto TopMetal1, which the partition keeps for its supply pins,
# and with the radio chain planned on core_clk
export DESIGN_NAME = ackdet_antenna
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAINS = 0:core_clk 1:core_clk 2:core_clk 3:radio_clk
