export DESIGN_NAME = ackdet
export DESIGN_NICKNAME = ackdet

# the partition's SRAM wrappers are elaborated here too, so their macros must be known
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
include $(PROJECT_FLOW_DIR)/kit.mk

# the partition as a hardened block, from its own views, in place of its RTL
PARTITION_VARIANT ?= $(FLOW_VARIANT)
PARTITION_VIEWS = $(WORK_HOME)/results/ihp-sg13g2/ackdet_antenna/$(PARTITION_VARIANT)
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/ackdet_antenna.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/ackdet_antenna_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/ackdet_antenna_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/ackdet_antenna_typ.lib

# synthesis
export SDC_FILE = $(PROJECT_FLOW_DIR)/ackdet/func.sdc
export PROJECT_SDC = $(SDC_FILE)
export PLATFORM_TCL = $(PROJECT_FLOW_DIR)/session.tcl
export SCAN_CHAINS = 16:core_clk 17:core_clk 18:core_clk 19:core_clk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/ackdet/size.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/ackdet/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/ackdet/pins.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/ackdet/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# The top's logic fills one column beside the partitions, and at the partition's density its middle overflowed
# global routing on the vertical layers, so it is spread further.
export PLACE_DENSITY = 0.50
# Three long nets of the top missed the slow corner's slew limit by 4% once extracted, at a margin of 20%.
export SLEW_MARGIN = 40
export POST_RESIZE_TCL = $(PROJECT_FLOW_DIR)/ackdet/post_resize.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/ackdet/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/ackdet/post_cts.tcl
# The SRAMs' branches run 1.5 mm from the clock port, and routing made them 0.4 ns later than their estimate,
# so they lead by more here. Repair also keeps a setup margin, because extraction read the top's longest paths
# about 0.45 ns slower than the global-route estimate, and one path 0.69 ns slower (signoff-top-6), of which the
# estimates' corner scaling (flow/ackdet/corner_rc.tcl) takes back only a part.
export SRAM_CLOCK_LEAD = 1.2
export SETUP_SLACK_MARGIN = 0.4
# Hold at the SRAMs' inputs lost up to 0.2 ns from the global-route estimate to extraction, so repair keeps that
# much in hand.
export HOLD_SLACK_MARGIN = 0.2
# leaves whose registers see the clock later than the median by more than this (ns, slow corner) get a branch
# of their own (flow/ackdet/late_leaves.tcl)
export LATE_LEAF_LIMIT = 0.25
# a register on a port path later than this (ns, at the slow corner) after the mean arrival gets its own branch
export PORT_SKEW_LIMIT = 0.45
# A register on a port path earlier than this before the mean gets buffers in front of its clock pin. The placement
# estimate put the decision queue's earliest port register 0.468 ns ahead of the mean, and sign-off 0.505 ns against
# a limit of 0.5 (record gated-top-1), so the early side keeps a wider margin than the late one.
export PORT_EARLY_LIMIT = 0.35

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/ackdet/global_route.tcl
# the overflow beside the decision pins was still falling after the stock 30 rounds
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# 1: a diode beside each SRAM input that a logic cell drives, and one at each input pin (flow/ackdet/global_route.tcl).
# Both are off: tried as variants sramdiode and ant2, they did not clear the strict antenna reading (record
# antenna-strict).
export SRAM_INPUT_DIODES ?= 0
export PORT_INPUT_DIODES ?= 0

# detailed route
# above 0: antenna repair once more after the router's own, with this margin (%) on every ratio; off, since the
# margin round of variant ant2 found no net (record antenna-strict)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/ackdet/post_detail_route.tcl
export ANTENNA_DRT_MARGIN ?= 0

# final
# The partition's GDS already holds its own SRAMs and cells, so only the top's SRAMs are merged beside it.
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(PARTITION_VIEWS)/6_final.gds


# ECO
# The round repairs at the sign-off parasitics. Its setup margin covers the estimate of the nets that it changes
# until they are extracted again, and the 0.16 ns by which flat timing, on the kit's newer Liberty, reads the top's
# weakly driven paths slower than sign-off.
export ECO_TCL = $(PROJECT_FLOW_DIR)/ackdet/eco.tcl
export ECO_SETUP_MARGIN = 0.2
export ECO_HOLD_MARGIN = 0.05
