# partition settings with the signal routing allowed onto TopMetal1, which the partition keeps for its supply pins
export DESIGN_NAME = ackdet_antenna
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
