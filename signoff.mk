# continuous integration and the project's own sign-off scripts
.PHONY: ci ci-early-antenna ci-early-top

ci:
	scripts/ci.sh

# early sign-off of the partition on the database that ci-flow placed
ci-early-antenna:
	signoff run signoff/ackdet_antenna.toml --early $(ANTENNA_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_antenna_early -j 4 -D variant=$(FLOW_VARIANT)

# early sign-off of the top on its synthesized netlist, with the partition views taken from ci-flow's database
ci-early-top:
	$(MAKE) --no-print-directory $(ANTENNA_VIEWS) VIEW_SOURCE=3_3_place_gp
	$(TOP) synth
	signoff run signoff/ackdet.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early -j 4 -D variant=$(FLOW_VARIANT) -D partition_variant=$(FLOW_VARIANT)

# the project's own sign-off scripts, which make signoff runs after the two signoff runs
SIGNOFF_SCRIPTS = flat-timing flat-timing-bad budget-table scan-shift check-targets check-floorplan four-state latency gating \
	survivors random-start reset-term
.PHONY: flat-timing flat-timing-bad budget-table budget-rule scan-shift check-targets four-state latency gating gating-bad handoff
.PHONY: survivors random-start random-start-bad reset-term reset-term-bad

# flat timing reads the netlists and parasitics that the two sign-off runs exported from the final layouts
FLAT = build/own_checks/flat
SIGNOFF_TOP = build/signoff/ackdet
SIGNOFF_PARTITION = build/signoff/ackdet_antenna
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_fast = fast_1p32V_m40C
flat_run = FLAT_OUT=$(if $(4),$(4),$(FLAT)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_PARTITION_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v \
	FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(CORNER_NAME_$(2)).spef \
	FLAT_PARTITION_SPEF=$(if $(3),$(3),$(SIGNOFF_PARTITION)/parasitics/$(CORNER_NAME_$(2)).spef) \
	FLAT_TOP_SDC=$(if $(5),$(5),$(SIGNOFF_TOP)/timing/$(1)/$(CORNER_NAME_$(2))/effective.sdc) \
	sta -no_splash -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(FLAT)
	status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
		$(call flat_run,$(mode),$(corner)) > $(FLAT)/$(mode)_$(corner).log 2>&1 || status=1; \
		tail -n 6 $(FLAT)/$(mode)_$(corner).log;)) \
	exit $$status

# one net of the partition's parasitics left out must fail, and so must a core clock 2 ns shorter
flat-timing-bad:
	mkdir -p $(FLAT)/bad $(FLAT)/bad_period
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
		$(SIGNOFF_PARTITION)/parasitics/$(CORNER_NAME_slow).spef > $(FLAT)/bad/partition_missing_net.spef
	! $(call flat_run,func,slow,$(FLAT)/bad/partition_missing_net.spef,$(FLAT)/bad) > $(FLAT)/bad/log 2>&1
	grep -q '^FAIL flat timing: .* loaded drivers have no parasitics' $(FLAT)/bad/log
	@echo "flat_timing.tcl rejects a partition SPEF with one net left out"
	sed -E '/create_clock.*-name core_clk/ s/-period [0-9.]+/-period 6.695/' \
		$(SIGNOFF_TOP)/timing/func/$(CORNER_NAME_slow)/effective.sdc > $(FLAT)/bad_period/func.sdc
	grep -q 'create_clock.*-name core_clk.*-period 6.695' $(FLAT)/bad_period/func.sdc
	! $(call flat_run,func,slow,,$(FLAT)/bad_period,$(FLAT)/bad_period/func.sdc) > $(FLAT)/bad_period/log 2>&1
	grep -q '^flat func slow: every loaded net annotated' $(FLAT)/bad_period/log
	grep -q '^FAIL flat timing: negative slack' $(FLAT)/bad_period/log
	@echo "flat_timing.tcl rejects negative setup slack from a core clock of 6.695 ns"

# the partition's own port slacks on the revised layout, then the table; the table checks the revision's rule
# The table names the run that made the flat results, never their file dates, so a build with the same inputs and
# the same RUN_NAME writes the committed chapter byte for byte.
PORTS = build/own_checks/ports
RUN_NAME ?= local-build
budget-table:
	mkdir -p $(PORTS)
	$(foreach mode,func shift,PORT_MODE=$(mode) PORT_CORNER=slow PORT_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v \
		PORT_SPEF=$(SIGNOFF_PARTITION)/parasitics/$(CORNER_NAME_slow).spef PORT_OUT=$(PORTS)/$(mode)_slow.tsv \
		sta -no_splash -exit scripts/port_slack.tcl &&) true
	python3 scripts/budget_table.py --run $(RUN_NAME)

# the revision's rule on the results before it, which CI has: the committed budgets pass, and one budget 0.1 ns
# off the rule fails
RULE = build/own_checks/budget_rule
budget-rule:
	rm -rf $(RULE) && mkdir -p $(RULE)/ports
	for mode in func shift; do cp runs/flat-before/ports_$${mode}_slow.tsv $(RULE)/ports/$${mode}_slow.tsv; done
	python3 scripts/budget_table.py --slack runs/flat-before --ports $(RULE)/ports --run flat-before --out $(RULE)/budget.rst
	sed 's/^set link_input_ns .*/set link_input_ns 2.4/' flow/ackdet_antenna/budget.tcl > $(RULE)/budget_bad.tcl
	! python3 scripts/budget_table.py --budget $(RULE)/budget_bad.tcl --slack runs/flat-before --ports $(RULE)/ports \
		--run flat-before --out $(RULE)/budget_bad.rst > $(RULE)/bad.log
	grep -q '^FAIL budget table: func: input budget 2.4 ns, where the top.s use of 1.702 ns .* gives 2.3 ns' $(RULE)/bad.log
	@echo "budget_table.py rejects a budget 0.1 ns off the revision's rule"

scan-shift:
	tests/scan/run.sh
	! tests/scan/run.sh --bad partition

check-targets:
	openroad -python -no_splash -exit scripts/check_targets.py

four-state:
	tests/four_state/run.sh
	! tests/four_state/run.sh --bad

# result latency on the RTL and on both levels' netlists, synthesized and final, and a build with the write delayed
latency:
	tests/latency/run.sh
	tests/latency/run.sh --netlist synth --partition synth
	tests/latency/run.sh --netlist final --partition final
	tests/latency/run.sh --bad | grep -q "BENCH FAIL result latency"

# lanes whose last result waited at the result sender, on the RTL
GATING = build/own_checks/gating
gating:
	GATING_WORK=$(GATING)/rtl tests/gating/run.sh

# Both patches give the lane's result stage a gate that follows only whether the lane holds a finger, and every
# extra bench run must fail on each. Today both pass, so make signoff and CI leave this target out.
GATING_PATCHES = tests/gating/lane_gate.patch tests/gating/early_store.patch
gating-bad:
	mkdir -p $(GATING)
	status=0; \
	for patch in $(GATING_PATCHES); do \
		name=$$(basename $$patch .patch); \
		GATING_WORK=$(GATING)/$$name tests/gating/run.sh --bad $$patch > $(GATING)/$$name.log 2>&1; \
		code=$$?; cat $(GATING)/$$name.log; \
		runs=$$(grep -c ': lanes idle after' $(GATING)/$$name.log); \
		failed=$$(grep -E ': (BENCH FAIL|no end within)' $(GATING)/$$name.log | cut -d: -f1 | sort -u | wc -l); \
		[ $$code -eq 0 ] && [ $$runs -gt 0 ] && [ $$failed -eq $$runs ] || status=1; \
	done; \
	exit $$status

# the two mutants in gating logic that survived the top's draw, each applied to a copy of the RTL, where the run
# written for it must fail, while both runs pass on the RTL
SURVIVORS = build/own_checks/survivors
survivors:
	SURVIVORS_WORK=$(SURVIVORS) tests/survivors/run.sh

# every bench run from three random starts and from all ones, on the RTL, and the same runs with the reset term taken
# out of gate enables, where a run must end in BENCH FAIL
RANDOM_START = build/own_checks/random_start
random-start:
	RANDOM_START_WORK=$(RANDOM_START)/rtl tests/random_start/run.sh

random-start-bad:
	mkdir -p $(RANDOM_START)
	! RANDOM_START_WORK=$(RANDOM_START)/bad tests/random_start/run.sh --bad > $(RANDOM_START)/bad.log
	grep ': BENCH FAIL' $(RANDOM_START)/bad.log
	@echo "the random starts catch gate enables without their reset term"

# every clock gate of both levels whose registers have an asynchronous reset, proved open while that reset is
# asserted, and the random-start check's patch, which must fail at exactly the nine gates it changes
RESET_TERM = build/own_checks/reset_term
reset-term:
	RESET_TERM_WORK=$(RESET_TERM)/rtl tests/reset_term/run.sh

reset-term-bad:
	mkdir -p $(RESET_TERM)
	! RESET_TERM_WORK=$(RESET_TERM)/bad tests/reset_term/run.sh --bad > $(RESET_TERM)/bad.log
	grep -E '^(FAIL|ERROR)|^bad input' $(RESET_TERM)/bad.log
	grep -q '^RESET TERM BAD INPUT CAUGHT: FAIL on exactly the 9 gates' $(RESET_TERM)/bad.log
	@echo "the reset-term check catches every gate enable that the patch leaves without its reset term"

# antenna rules with protection counted only from the metal that joins it, on both levels' GDS, and a bad input
# (an SRAM input with 300 um of Metal2 and nothing else) that must fail. make signoff leaves it out, because the
# top's layout fails it on one gate (record antenna-strict).
ANTENNA_STRICT = build/own_checks/antenna_strict
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(TOP_RESULTS)/6_final.gds $(ANTENNA_RESULTS)/6_final.gds antenna-strict-bad
	rm -rf $(ANTENNA_STRICT)/ackdet_antenna $(ANTENNA_STRICT)/ackdet
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_RESULTS)/6_final.gds --top ackdet_antenna \
		--out $(ANTENNA_STRICT)/ackdet_antenna --threads $(NUM_CORES)
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --gds $(TOP_RESULTS)/6_final.gds --top ackdet \
		--out $(ANTENNA_STRICT)/ackdet --threads $(NUM_CORES)

antenna-strict-bad:
	rm -rf $(ANTENNA_STRICT)/bad && mkdir -p $(ANTENNA_STRICT)/bad
	! $(KLAYOUT_PYTHON) scripts/antenna_strict.py --bad --out $(ANTENNA_STRICT)/bad > $(ANTENNA_STRICT)/bad/result.log
	grep -q '^ANTENNA STRICT FAIL: antenna_bad: .* markers' $(ANTENNA_STRICT)/bad/result.log
	@echo "antenna_strict.py rejects an SRAM input with 300 um of unprotected Metal2"

# every partition pin timed as the top's sign-off times it, on the partition's Liberty view, beside flat timing with
# the kit's cell library and with the platform's, which sign-off reads (record flat-liberty-2)
LIBERTY_VIEW = build/own_checks/liberty_view
PLATFORM_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_RUNS = func_slow func_fast shift_slow shift_fast
VIEW_RESULTS = $(foreach side,liberty flat flat_platform,$(addprefix $(LIBERTY_VIEW)/$(side)/,$(addsuffix .tsv,$(VIEW_RUNS))))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_run = VIEW_OUT=$(LIBERTY_VIEW)/liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_NETLIST=$(SIGNOFF_TOP)/layout/final.v \
	VIEW_SPEF=$(SIGNOFF_TOP)/parasitics/$(CORNER_NAME_$(2)).spef VIEW_PARTITION_LIB=$(ANTENNA_RESULTS) \
	VIEW_PLATFORM_LIB=$(PLATFORM_LIB) sta -no_splash -exit scripts/liberty_view_timing.tcl
compare_view = python3 scripts/compare_liberty_view.py --signoff $(SIGNOFF_TOP)/report.json
.PHONY: liberty-view liberty-view-bad

# The comparison exits 1 when the view reads kinder than flat timing, which release-1 does on most input pins, so
# make signoff leaves this target out and both comparisons always run.
liberty-view:
	rm -rf $(LIBERTY_VIEW) && mkdir -p $(LIBERTY_VIEW)/liberty $(LIBERTY_VIEW)/flat $(LIBERTY_VIEW)/flat_platform
	$(MAKE) --no-print-directory $(VIEW_RESULTS)
	status=0; \
	for side in flat flat_platform; do \
		$(compare_view) --liberty $(LIBERTY_VIEW)/liberty --flat $(LIBERTY_VIEW)/$$side --out $(LIBERTY_VIEW)/compare_$$side \
			> $(LIBERTY_VIEW)/compare_$$side.log; \
		code=$$?; cat $(LIBERTY_VIEW)/compare_$$side.log; \
		[ $$code -le 1 ] || status=2; [ $$code -eq 0 ] || [ $$status -eq 2 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory liberty-view-bad || status=2; \
	exit $$status

# a truncated table, a table cut inside a line, a pin left out of one side, a figure that cannot be read, a missing
# table and a view session that does not give sign-off's worst slack must each fail
VIEW_BAD = $(LIBERTY_VIEW)/bad
view_bad_case = rm -rf $(VIEW_BAD)/$(1) && mkdir -p $(VIEW_BAD)/$(1) && \
	cp -r $(LIBERTY_VIEW)/liberty $(LIBERTY_VIEW)/flat_platform $(VIEW_BAD)/$(1)/
view_bad_run = ! $(compare_view) --liberty $(VIEW_BAD)/$(1)/liberty --flat $(VIEW_BAD)/$(1)/flat_platform \
	--out $(VIEW_BAD)/$(1)/out $(2) > $(VIEW_BAD)/$(1).log
liberty-view-bad:
	$(call view_bad_case,truncated)
	head -n 300 $(LIBERTY_VIEW)/flat_platform/func_fast.tsv > $(VIEW_BAD)/truncated/flat_platform/func_fast.tsv
	$(call view_bad_run,truncated)
	grep -q '^FAIL liberty view comparison: .*func_fast.tsv covers u_antenna0, u_antenna1, u_antenna2, not' \
		$(VIEW_BAD)/truncated.log
	$(call view_bad_case,cut)
	head -c 9000 $(LIBERTY_VIEW)/liberty/shift_fast.tsv > $(VIEW_BAD)/cut/liberty/shift_fast.tsv
	$(call view_bad_run,cut)
	grep -q '^FAIL liberty view comparison: .*shift_fast.tsv ends inside a line' $(VIEW_BAD)/cut.log
	$(call view_bad_case,absent)
	grep -v 'scan_in\[1\]' $(LIBERTY_VIEW)/liberty/shift_slow.tsv > $(VIEW_BAD)/absent/liberty/shift_slow.tsv
	$(call view_bad_run,absent)
	grep -q '^FAIL liberty view comparison: shift_slow: 4 pins are absent from the view: u_antenna0/scan_in\[1\]' \
		$(VIEW_BAD)/absent.log
	$(call view_bad_case,figure)
	sed '/^u_antenna2\tres_credit\t/s/\t[-0-9.]*$$/\t0.0x4/' $(LIBERTY_VIEW)/flat_platform/func_slow.tsv \
		> $(VIEW_BAD)/figure/flat_platform/func_slow.tsv
	$(call view_bad_run,figure)
	grep -q "^FAIL liberty view comparison: .*func_slow.tsv:[0-9]*: cannot read the figure '0.0x4'" $(VIEW_BAD)/figure.log
	$(call view_bad_case,missing)
	rm $(VIEW_BAD)/missing/liberty/func_fast.tsv
	$(call view_bad_run,missing)
	grep -q '^FAIL liberty view comparison: no results in .*func_fast.tsv' $(VIEW_BAD)/missing.log
	$(call view_bad_case,signoff)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] = 0.7; json.dump(report, open(sys.argv[2], "w"))' \
		$(SIGNOFF_TOP)/report.json $(VIEW_BAD)/signoff/report.json
	$(call view_bad_run,signoff,--signoff $(VIEW_BAD)/signoff/report.json)
	grep -q '^FAIL liberty view comparison: .*func_slow.tsv: worst setup slack .* where sign-off has 0.7000 ns' \
		$(VIEW_BAD)/signoff.log
	@echo "compare_liberty_view.py rejects each bad input"

$(LIBERTY_VIEW)/liberty/%.tsv:
	$(call view_run,$(call view_mode,$*),$(call view_corner,$*)) > $(LIBERTY_VIEW)/liberty/$*.log 2>&1

$(LIBERTY_VIEW)/flat/%.tsv:
	$(call flat_run,$(call view_mode,$*),$(call view_corner,$*),,$(LIBERTY_VIEW)/flat) > $(LIBERTY_VIEW)/flat/$*.log 2>&1

$(LIBERTY_VIEW)/flat_platform/%.tsv:
	FLAT_CELL_LIBERTY=$(PLATFORM_LIB)/sg13g2_stdcell_$(CORNER_NAME_$(call view_corner,$*)).lib \
		$(call flat_run,$(call view_mode,$*),$(call view_corner,$*),,$(LIBERTY_VIEW)/flat_platform) \
		> $(LIBERTY_VIEW)/flat_platform/$*.log 2>&1
