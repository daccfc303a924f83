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
