export DESIGN_NAME = ackdet_antenna
export DESIGN_NICKNAME = ackdet_antenna

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
include $(PROJECT_FLOW_DIR)/kit.mk

# synthesis
export SDC_FILE = $(PROJECT_FLOW_DIR)/ackdet_antenna/func.sdc
export PROJECT_SDC = $(SDC_FILE)
export PLATFORM_TCL = $(PROJECT_FLOW_DIR)/session.tcl
export SCAN_CHAINS = 0:radio_clk 1:core_clk 2:core_clk 3:core_clk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/ackdet_antenna/size.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/ackdet_antenna/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/ackdet_antenna/pins.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/ackdet_antenna/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# The context memory's data pins, limited to 0.595 ns, saw up to 0.669 ns of slew once extracted, at a margin
# of 20%.
export SLEW_MARGIN = 40

# clock tree
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/ackdet_antenna/post_cts.tcl
# Hold at the context memory's data pins lost 0.04 ns from the global-route estimate to extraction.
export HOLD_SLACK_MARGIN = 0.1
