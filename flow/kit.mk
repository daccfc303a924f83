export PLATFORM = ihp-sg13g2

SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)

# corners
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_SLOW_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
# synthesis maps against the slow corner, where the clock has to be met
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the area script maps for delay on this kit, and the speed script leaves slower logic
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
# scan flops replace all but the synchronizers' flops, and placement stitches them into chains
export SCAN_EXCLUDED_MODULES = sync_bit reset_sync
export POST_SYNTH_TCL = $(PROJECT_FLOW_DIR)/scan_swap.tcl

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/connect.tcl
export HOLD_SLACK_MARGIN = 0.03
# Repair keeps well inside the capacitance and slew limits, because the placement estimate read 63 fF on an SRAM
# output that extraction put at 88 fF against its 64 fF limit.
export CAP_MARGIN = 40
export SLEW_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/post_cts.tcl
# SRAMs are clocked this far (ns) ahead of the registers around them
export SRAM_CLOCK_LEAD = 0.8

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/post_global_route.tcl

# fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
