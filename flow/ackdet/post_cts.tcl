# The tree's branches that cross the partitions end in leaf wires over a millimetre long, which the placement
# estimate times up to 0.7 ns late, so they are buffered before the SRAMs and repair are tuned against them.
repair_clock_nets -max_wire_length 300
source $::env(PROJECT_FLOW_DIR)/post_cts.tcl
