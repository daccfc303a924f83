FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
# the flow's results repeat exactly only at one thread count, so it is fixed
override NUM_CORES := 8
FLOW_VARIANT ?= base

export PROJECT_FLOW_DIR := $(CURDIR)/flow
export QT_QPA_PLATFORM := offscreen
WORK := $(CURDIR)/build/flow

ANTENNA_DESIGN ?= designs/ackdet_antenna.json
TOP_DESIGN ?= designs/ackdet.json

# the files of a design description, less the one that defines a hardened block given as the second argument
design_files = $(abspath $(shell $(PYTHON) -c 'import glob, json, re, sys; \
	files = sorted(f for p in json.load(open(sys.argv[1]))["files"] for f in glob.glob(p)); \
	block = re.compile(r"^\s*module\s+%s\b" % sys.argv[2], re.M) if len(sys.argv) > 2 else None; \
	print(" ".join(f for f in files if not (block and block.search(open(f).read()))))' $(1) $(2)))

# ORFS is given its steps one after another, also under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ANTENNA = $(ORFS) DESIGN_CONFIG=$(PROJECT_FLOW_DIR)/ackdet_antenna/config.mk VERILOG_FILES="$(call design_files,$(ANTENNA_DESIGN))"
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_FLOW_DIR)/ackdet/config.mk VERILOG_FILES="$(call design_files,$(TOP_DESIGN),ackdet_antenna)"
ANTENNA_RESULTS = $(WORK)/results/ihp-sg13g2/ackdet_antenna/$(FLOW_VARIANT)
TOP_RESULTS = $(WORK)/results/ihp-sg13g2/ackdet/$(FLOW_VARIANT)

.PHONY: synth-antenna floorplan-antenna place-antenna cts-antenna grt-antenna route-antenna final-antenna
.PHONY: abstract-antenna checks-antenna report-antenna
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top checks-top report-top
.PHONY: checks-antenna-bad check-floorplan check-floorplan-antenna check-floorplan-bad ci-flow
.PHONY: antenna top signoff stamps-antenna stamps-top

# content stamps
# A stage is redone when the content of what it reads changes, never for a file's date alone, because a fresh
# checkout lays every file anew. The stamps of a level are written from the settings that ORFS resolves, and a
# stamp file is rewritten only when its content differs, so make's dates among built files then do the rest.
SYNTH_SETTINGS = VERILOG_FILES SDC_FILE PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES CORNERS \
	SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS SYNTH_HDL_FRONTEND ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
	POST_SYNTH_TCL SCAN_EXCLUDED_MODULES SCAN_CHAINS
FLOORPLAN_SETTINGS = PRE_FLOORPLAN_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL PDN_TCL MAKE_TRACKS FASTROUTE_TCL \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER REMOVE_ABC_BUFFERS
PLACE_SETTINGS = PLACE_DENSITY POST_GLOBAL_PLACE_TCL POST_RESIZE_TCL POST_DETAIL_PLACE_TCL CAP_MARGIN SLEW_MARGIN
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL PROJECT_SDC \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SRAM_CLOCK_LEAD PORT_SKEW_LIMIT PORT_EARLY_LIMIT \
	LATE_LEAF_LIMIT
GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_ANTENNA_REPAIR SKIP_INCREMENTAL_REPAIR \
	CAP_MARGIN SLEW_MARGIN SRAM_INPUT_DIODES PORT_INPUT_DIODES
ROUTE_SETTINGS = FILL_CELLS PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_DRT ANTENNA_DRT_MARGIN
FINAL_SETTINGS = GDS_FILES ADDITIONAL_GDS RCX_RULES
VIEW_SETTINGS = VIEW_SCRIPT PROJECT_SDC SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES
STAGES = SYNTH FLOORPLAN PLACE CTS GRT ROUTE FINAL VIEW
STAMP_SETTINGS = $(sort $(foreach stage,$(STAGES),$($(stage)_SETTINGS)))
stamp_stages = $(foreach stage,$(STAGES),$(call lowercase,$(stage))=$(subst $(space),$(comma),$(strip $($(stage)_SETTINGS))))
lowercase = $(shell echo $(1) | tr A-Z a-z)
space := $(subst ,, )
comma := ,
ANTENNA_STAMPS = $(WORK)/stamps/ackdet_antenna/$(FLOW_VARIANT)
TOP_STAMPS = $(WORK)/stamps/ackdet/$(FLOW_VARIANT)
VIEW_SCRIPT = $(PROJECT_FLOW_DIR)/abstract.tcl

stamps-antenna:
	@$(ANTENNA) VIEW_SCRIPT=$(VIEW_SCRIPT) $(addprefix print-,$(STAMP_SETTINGS)) | \
		$(PYTHON) scripts/stage_stamp.py $(ANTENNA_STAMPS) $(stamp_stages)

# the top's stamps read the partition's views and GDS, so those are built first
stamps-top: | $(ANTENNA_VIEWS) $(ANTENNA_RESULTS)/6_final.gds
	@$(TOP) VIEW_SCRIPT=$(VIEW_SCRIPT) $(addprefix print-,$(STAMP_SETTINGS)) | \
		$(PYTHON) scripts/stage_stamp.py $(TOP_STAMPS) $(stamp_stages)

$(ANTENNA_STAMPS)/%.stamp: stamps-antenna
	@test -f $@
$(TOP_STAMPS)/%.stamp: stamps-top
	@test -f $@

# stages of each level, each from the database of the one before
define stages
$(1)_STAGES = $$(addprefix $$($(1)_RESULTS)/,1_synth.odb 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth.stamp
	$$($(1)) do-yosys-canonicalize do-yosys do-1_synth
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_STAMPS)/floorplan.stamp
	$$($(1)) do-floorplan
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_STAMPS)/place.stamp
	$$($(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/cts.stamp
	$$($(1)) do-cts
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/grt.stamp
	$$($(1)) do-5_1_grt
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_STAMPS)/route.stamp
	$$($(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_STAMPS)/final.stamp
	$$($(1)) do-finish
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)) do-gds
endef

# the top reads the partition's views, and its GDS takes in the partition's
ANTENNA_VIEWS = $(ANTENNA_RESULTS)/ackdet_antenna.lef $(foreach corner,slow fast typ,$(ANTENNA_RESULTS)/ackdet_antenna_$(corner).lib)
$(eval $(call stages,ANTENNA))
$(eval $(call stages,TOP))

synth-antenna: $(ANTENNA_RESULTS)/1_synth.odb
floorplan-antenna: $(ANTENNA_RESULTS)/2_floorplan.odb
place-antenna: $(ANTENNA_RESULTS)/3_place.odb
cts-antenna: $(ANTENNA_RESULTS)/4_cts.odb
grt-antenna: $(ANTENNA_RESULTS)/5_1_grt.odb
route-antenna: $(ANTENNA_RESULTS)/5_route.odb
final-antenna: $(ANTENNA_RESULTS)/6_final.gds
antenna: final-antenna abstract-antenna

synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.gds
top: final-top

# equivalence proofs of the mutants that the bench cannot catch, and their bad inputs
include formal/formal.mk

# ECO round on the routed top, as a flow variant of its own
# The round reads the top's sign-off parasitics, so the top is signed off first. Its edits are in
# flow/ackdet/eco.tcl; the route and finish stages then run as in the flow, from the edited database.
ECO_VARIANT ?= eco
TOP_ECO = $(TOP) FLOW_VARIANT=$(ECO_VARIANT) PARTITION_VARIANT=$(FLOW_VARIANT)
TOP_ECO_RESULTS = $(WORK)/results/ihp-sg13g2/ackdet/$(ECO_VARIANT)
ECO_PARASITICS ?= $(CURDIR)/build/signoff/ackdet/parasitics
.PHONY: eco-top

eco-top: $(TOP_RESULTS)/6_final.odb
	@test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef || { echo "eco-top: no sign-off parasitics in $(ECO_PARASITICS)"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_eco_in.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	$(TOP_ECO) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PARASITICS=$(ECO_PARASITICS)
	$(TOP_ECO) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# hand-off views of the block and of the partition
HANDOFF = build/handoff
TOP_VIEWS = $(TOP_RESULTS)/ackdet.lef $(foreach corner,slow fast typ,$(TOP_RESULTS)/ackdet_$(corner).lib)
FLAT_REPORTS = $(wildcard build/own_checks/flat/*_*.paths.rpt build/own_checks/flat/*_*.tsv)
.PHONY: handoff

$(TOP_RESULTS)/ackdet.lef: $(TOP_RESULTS)/ackdet_slow.lib
$(TOP_RESULTS)/ackdet_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/view.stamp
	$(TOP) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=abstract_$* VIEW_SOURCE=6_final VIEW_CORNER=$*

handoff: $(TOP_VIEWS) $(TOP_RESULTS)/6_final.gds $(ANTENNA_VIEWS) $(ANTENNA_RESULTS)/6_final.gds
	@test -n "$(FLAT_REPORTS)" || { echo "handoff: no flat timing reports in build/own_checks/flat; run make signoff first"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ackdet $(HANDOFF)/ackdet_antenna $(HANDOFF)/flat_timing
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/ackdet/ackdet.gds
	$(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
		HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF)/ackdet/ackdet.v
	cp $(TOP_VIEWS) $(HANDOFF)/ackdet/
	cp $(ANTENNA_RESULTS)/6_final.gds $(HANDOFF)/ackdet_antenna/ackdet_antenna.gds
	$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
		HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF)/ackdet_antenna/ackdet_antenna.v
	cp $(ANTENNA_VIEWS) $(HANDOFF)/ackdet_antenna/
	for corner in slow typ fast; do \
		cp $(TOP_RESULTS)/6_final_$$corner.spef $(HANDOFF)/ackdet/ackdet_$$corner.spef && \
		cp $(ANTENNA_RESULTS)/6_final_$$corner.spef $(HANDOFF)/ackdet_antenna/ackdet_antenna_$$corner.spef || exit 1; \
	done
	for mode in func shift; do for corner in slow typ fast; do \
		$(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
			HANDOFF_MODE_SDC=$(PROJECT_FLOW_DIR)/ackdet/$$mode.sdc HANDOFF_CORNER=$$corner \
			HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/ackdet/ackdet_$${mode}_$$corner.sdc && \
		$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
			HANDOFF_MODE_SDC=$(PROJECT_FLOW_DIR)/ackdet_antenna/$$mode.sdc HANDOFF_CORNER=$$corner \
			HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/ackdet_antenna/ackdet_antenna_$${mode}_$$corner.sdc || exit 1; \
	done; done
	for level in ackdet ackdet_antenna; do \
		results=$(WORK)/results/ihp-sg13g2/$$level/$(FLOW_VARIANT); \
		HANDOFF_DB=$$results/6_final.odb HANDOFF_LEF_IN=$$results/$$level.lef HANDOFF_LEF_OUT=$(HANDOFF)/$$level/$$level.lef \
			$(OPENROAD) -python -no_splash -exit $(PROJECT_FLOW_DIR)/handoff_lef_antenna.py || exit 1; \
	done
	cp $(FLAT_REPORTS) $(HANDOFF)/flat_timing/
	cp doc/budget.rst $(HANDOFF)/
	@echo "handoff: views written to $(HANDOFF)"

# partition views from the routed database, one corner per session, because a view written with several
# corners loaded gets the slow clock-to-output
VIEW_SOURCE ?= 6_final
abstract-antenna: $(ANTENNA_VIEWS)

$(ANTENNA_RESULTS)/ackdet_antenna.lef: $(ANTENNA_RESULTS)/ackdet_antenna_slow.lib
$(ANTENNA_RESULTS)/ackdet_antenna_%.lib: $(ANTENNA_RESULTS)/$(VIEW_SOURCE).odb $(ANTENNA_STAMPS)/view.stamp
	$(ANTENNA) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=abstract_$* VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$*

# stage checks against the committed constraints, on the placed database unless told otherwise
CHECK_STAGE ?= 3_place
checks-antenna:
	$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=checks_func CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(PROJECT_FLOW_DIR)/ackdet_antenna/func.sdc
	$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=checks_shift CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(PROJECT_FLOW_DIR)/ackdet_antenna/shift.sdc

checks-antenna-bad:
	! $(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=checks_bad CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(CURDIR)/tests/cases/stage_checks_bad/func.sdc > $(CURDIR)/build/stage_checks_bad.log 2>&1
	grep -q '^FAIL sdc: .*cfg_vaild' build/stage_checks_bad.log
	grep -q '^FAIL check_setup' build/stage_checks_bad.log
	@echo "checks.tcl rejects tests/cases/stage_checks_bad"

checks-top:
	$(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=checks_func CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(PROJECT_FLOW_DIR)/ackdet/func.sdc
	$(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=checks_shift CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(PROJECT_FLOW_DIR)/ackdet/shift.sdc

# slow-corner timing, cells and utilization of a stage, with a picture in build/
REPORT_STAGE ?= 3_place
report-antenna:
	$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) REPORT_STAGE=$(REPORT_STAGE) REPORT_IMAGE=$(CURDIR)/build/ackdet_antenna_$(REPORT_STAGE).png

report-top:
	$(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) REPORT_STAGE=$(REPORT_STAGE) REPORT_IMAGE=$(CURDIR)/build/ackdet_$(REPORT_STAGE).png

# pictures of the final layouts for runs/, small enough to commit
PICTURES ?= $(CURDIR)/build/pictures
.PHONY: pictures
pictures: $(TOP_RESULTS)/6_final.gds $(ANTENNA_RESULTS)/6_final.gds
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen $(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/pictures.tcl RUN_LOG_NAME_STEM=pictures \
		PICTURE_DIR=$(PICTURES) PICTURE_WIDTH=500
	QT_QPA_PLATFORM=offscreen $(TOP) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/pictures.tcl RUN_LOG_NAME_STEM=pictures \
		PICTURE_DIR=$(PICTURES) PICTURE_WIDTH=500 PICTURE_CLOCK=1
	@test -s $(PICTURES)/ackdet_route.png && test -s $(PICTURES)/ackdet_clock_tree.png && test -s $(PICTURES)/ackdet_antenna_route.png

# cells, flops and area of each module from the synthesized netlists, and their growth to the layout
.PHONY: module-sizes
module-sizes:
	$(OPENROAD) -python -no_splash -exit scripts/module_sizes.py --variant $(FLOW_VARIANT) --out doc/module_sizes.rst

# floorplan targets held against the placed databases and the flow settings
FLOORPLAN_CHECK = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py
ANTENNA_CHECKED ?= $(ANTENNA_RESULTS)/3_place.odb
TOP_CHECKED ?= $(TOP_RESULTS)/3_place.odb

check-floorplan:
	$(FLOORPLAN_CHECK) --antenna-odb $(ANTENNA_CHECKED) --antenna-config flow/ackdet_antenna/config.mk \
		--top-odb $(TOP_CHECKED) --top-config flow/ackdet/config.mk

check-floorplan-antenna:
	$(FLOORPLAN_CHECK) --antenna-odb $(ANTENNA_CHECKED) --antenna-config flow/ackdet_antenna/config.mk

check-floorplan-bad:
	@mkdir -p build
	! $(FLOORPLAN_CHECK) --antenna-odb $(ANTENNA_CHECKED) --antenna-config tests/cases/floorplan_bad/ackdet_antenna.mk > build/floorplan_bad.log 2>&1
	grep -q '^FAIL partition routing layers' build/floorplan_bad.log
	grep -q '^FAIL partition scan chains: chain 0 on radio_clk, planned on core_clk' build/floorplan_bad.log
	@echo "check_floorplan.py rejects tests/cases/floorplan_bad"

# ci: the partition through global placement, with the stage and floorplan checks
ci-flow: $(ANTENNA_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory checks-antenna checks-antenna-bad CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-antenna check-floorplan-bad ANTENNA_CHECKED=$(ANTENNA_RESULTS)/3_3_place_gp.odb

# sign-off of both levels built from the sources, then the project's own scripts, each run whatever the others gave
# A level counts as signed off only when its run ends in SIGNOFF PASS. With make -j2 the partition's run overlaps
# the top's flow.
SIGNOFF_SCRIPTS ?=
SIGNOFF_CORES ?= 6
# --record here rewrites runs/signoff.csv from the runs' figures
SIGNOFF_ARGS ?=
.PHONY: signoff-antenna signoff-top

signoff-antenna: antenna
	mkdir -p build/signoff
	signoff run signoff/ackdet_antenna.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		--out build/signoff/ackdet_antenna > build/signoff/ackdet_antenna.log 2>&1 || true
	tail -n 3 build/signoff/ackdet_antenna.log

signoff-top: top signoff-antenna
	signoff run signoff/ackdet.toml -D variant=$(FLOW_VARIANT) -D partition_variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		--out build/signoff/ackdet > build/signoff/ackdet.log 2>&1 || true
	tail -n 3 build/signoff/ackdet.log

signoff: signoff-antenna signoff-top
	status=0; \
	for level in ackdet_antenna ackdet; do \
		grep -q '^SIGNOFF PASS' build/signoff/$$level.log || { echo "$$level is not signed off"; status=1; }; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$script || status=1; done; \
	exit $$status

include signoff.mk
