FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 8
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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ANTENNA = $(ORFS) DESIGN_CONFIG=$(PROJECT_FLOW_DIR)/ackdet_antenna/config.mk VERILOG_FILES="$(call design_files,$(ANTENNA_DESIGN))"
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_FLOW_DIR)/ackdet/config.mk VERILOG_FILES="$(call design_files,$(TOP_DESIGN),ackdet_antenna)"
ANTENNA_RESULTS = $(WORK)/results/ihp-sg13g2/ackdet_antenna/$(FLOW_VARIANT)
TOP_RESULTS = $(WORK)/results/ihp-sg13g2/ackdet/$(FLOW_VARIANT)

.PHONY: synth-antenna floorplan-antenna place-antenna abstract-antenna checks-antenna report-antenna
.PHONY: synth-top floorplan-top place-top checks-top report-top
.PHONY: checks-antenna-bad check-floorplan check-floorplan-antenna check-floorplan-bad ci-flow

# a changed flow script makes its stage stale, and ORFS rebuilds from there
KIT_SCRIPTS = $(addprefix $(PROJECT_FLOW_DIR)/,kit.mk tracks.tcl fastroute.tcl session.tcl)
STALE = rm -f $@

$(ANTENNA_RESULTS)/2_1_floorplan.odb: $(KIT_SCRIPTS) $(addprefix $(PROJECT_FLOW_DIR)/ackdet_antenna/,config.mk size.tcl)
	$(STALE)
$(ANTENNA_RESULTS)/2_2_floorplan_macro.odb: $(addprefix $(PROJECT_FLOW_DIR)/ackdet_antenna/,macros.tcl pins.tcl)
	$(STALE)
$(ANTENNA_RESULTS)/2_4_floorplan_pdn.odb: $(PROJECT_FLOW_DIR)/ackdet_antenna/pdn.tcl
	$(STALE)
$(ANTENNA_RESULTS)/3_3_place_gp.odb: $(PROJECT_FLOW_DIR)/connect.tcl
	$(STALE)

$(TOP_RESULTS)/2_1_floorplan.odb: $(KIT_SCRIPTS) $(addprefix $(PROJECT_FLOW_DIR)/ackdet/,config.mk size.tcl)
	$(STALE)
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(addprefix $(PROJECT_FLOW_DIR)/ackdet/,macros.tcl pins.tcl)
	$(STALE)
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(PROJECT_FLOW_DIR)/ackdet/pdn.tcl
	$(STALE)
$(TOP_RESULTS)/3_3_place_gp.odb: $(PROJECT_FLOW_DIR)/connect.tcl
	$(STALE)

ANTENNA_STAGES = $(addprefix $(ANTENNA_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_4_floorplan_pdn.odb 3_3_place_gp.odb)
TOP_STAGES = $(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_4_floorplan_pdn.odb 3_3_place_gp.odb)

# partition
synth-antenna:
	$(ANTENNA) synth

floorplan-antenna: $(ANTENNA_STAGES)
	$(ANTENNA) floorplan

place-antenna: $(ANTENNA_STAGES)
	$(ANTENNA) place

# views for the top, one corner per session, from the placed partition until it is routed
VIEW_SOURCE ?= 3_place
ANTENNA_VIEWS = $(foreach corner,slow fast typ,$(ANTENNA_RESULTS)/ackdet_antenna_$(corner).lib)

abstract-antenna: place-antenna
	$(MAKE) --no-print-directory $(ANTENNA_VIEWS)

$(ANTENNA_RESULTS)/ackdet_antenna_%.lib: $(ANTENNA_RESULTS)/$(VIEW_SOURCE).odb $(PROJECT_FLOW_DIR)/abstract.tcl
	$(ANTENNA) run RUN_SCRIPT=$(PROJECT_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$*

# top
synth-top: abstract-antenna
	$(TOP) synth

floorplan-top: synth-top $(TOP_STAGES)
	$(TOP) floorplan

place-top: synth-top $(TOP_STAGES)
	$(TOP) place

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
	@echo "check_floorplan.py rejects tests/cases/floorplan_bad"

# ci: the partition through global placement, with the stage and floorplan checks
ci-flow: synth-antenna $(ANTENNA_STAGES)
	$(ANTENNA) 3_3_place_gp
	$(MAKE) --no-print-directory checks-antenna checks-antenna-bad CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-antenna check-floorplan-bad ANTENNA_CHECKED=$(ANTENNA_RESULTS)/3_3_place_gp.odb

include signoff.mk
