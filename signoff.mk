# continuous integration and the project's own sign-off scripts
.PHONY: ci ci-early-antenna ci-early-top

ci:
	scripts/ci.sh

# early sign-off of the partition on the database that ci-flow placed
ci-early-antenna:
	signoff run signoff/ackdet_antenna.toml --early $(ANTENNA_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_antenna_early -j 4

# early sign-off of the top on its synthesized netlist, with the partition views taken from ci-flow's database
ci-early-top:
	$(MAKE) --no-print-directory $(ANTENNA_VIEWS) VIEW_SOURCE=3_3_place_gp
	$(TOP) synth
	signoff run signoff/ackdet.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early -j 4

# the project's own sign-off scripts, which make signoff runs after the two signoff runs
SIGNOFF_SCRIPTS = flat-timing budget-table scan-shift check-targets check-floorplan four-state
.PHONY: flat-timing budget-table scan-shift check-targets four-state handoff

FLAT = build/own_checks/flat
flat-timing:
	mkdir -p $(FLAT)
	for corner in slow fast; do \
		FLAT_ODB=$(TOP_RESULTS)/6_final.odb FLAT_CORNER=$$corner FLAT_SPEF=$(FLAT)/ackdet_$$corner.spef \
			openroad -no_splash -exit scripts/flat_extract.tcl || exit 1; \
	done
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_SPEF=$(FLAT)/ackdet_$$corner.spef \
			sta -no_splash -exit scripts/flat_timing.tcl || exit 1; \
	done; done

budget-table:
	python3 scripts/budget_table.py

scan-shift:
	tests/scan/run.sh
	! tests/scan/run.sh --bad partition

check-targets:
	openroad -python -no_splash -exit scripts/check_targets.py

four-state:
	tests/four_state/run.sh
	! tests/four_state/run.sh --bad
