# alexandrite-ackdet

A CDMA2000 reverse ACK and power-control channel detector for one sector of a base-station receiver, in IHP
SG13G2 at 115 MHz. Four hardened antenna partitions (`ackdet_antenna`, one netlist, one abstract and one
constraint set, placed four times) despread and accumulate 256 fingers each, two chips per cycle in each of two
finger lanes. The top (`ackdet`) decodes configuration packets from the searcher, combines every user's fingers
across antennas in two user-state memories, ends each ACK early when its sum crosses a threshold, and makes one
power-control decision per user every 1.25 ms.

![the routed top level](runs/ackdet_route.png)

**Status: both levels signed off at full size, with the revised partition budgets.** The partition ends in
SIGNOFF PASS (signoff-antenna-8, setup +0.957 ns, hold +0.081 ns) and so does the top's whole run (signoff-top-8,
setup +0.692 ns, hold +0.153 ns), each at the worst corner of both modes, with the ten bench runs on RTL and on
both netlists. The layouts were built by `make -j2 signoff` and `make top` from an empty build folder. Flat timing
across both levels and all four partition instances meets setup by 0.529 ns and hold by 0.075 ns; it reads the
kit's newer cell Liberty and is therefore up to 0.16 ns more pessimistic than sign-off on the top's weakly driven
paths (record flat-liberty). The partition budgets were revised once from flat timing, and `doc/budget.rst` gives
both versions with the derivation. A second checkout of the same sources in another folder builds databases equal
byte for byte to these, from synthesis to the final layout of both levels (all but the top's global-route database,
whose detailed route is equal all the same), and its own `make -j2 signoff` passes at both levels, the record
check against `runs/signoff.csv` included (run clean-3, record signoff-7). The list of open items
(`signoff/pending`) is empty. Three of the eleven surviving mutants are proved equivalent (`make proofs`) and the
others are argued unobservable or unreachable in `doc/verification.rst`. An ECO round on the routed top
(`make eco-top`) routes, finishes and signs off, with no edit (run eco-4) and with eight resized cells (eco-5);
the signed-off layout stays the flow's own.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, partition | 8.695 ns (115 MHz) | setup +0.957 ns, hold +0.081 ns, both modes, every corner | signoff-antenna-8 |
| core clock, top | 8.695 ns (115 MHz) | setup +0.692 ns, hold +0.153 ns, both modes, every corner | signoff-top-8 |
| port-register clock skew, top | within 0.5 ns of the mean | 0.138 ns | signoff-top-8 |
| flat timing, both levels, four instances | no negative slack | setup +0.529 ns (func, slow), hold +0.075 ns (fast) | make flat-timing on signoff-top-8 and signoff-antenna-8 |
| placed slow-corner WNS within 5% of the period | -0.43 ns or better | partition +0.18 ns, top +0.20 ns | place-2 |
| fingers carried in the workload | 1,024 | 1,024 | bench `test=workload` |
| lane occupancy | 68% planned | 68.4% (configured chip work) | bench `test=workload` |
| partition utilization | 52% | 52.0% as placed | place-2 |
| cells as placed | about 141,000 (first plan 76,000) | 4 x 24,081 + 44,767 = 141,091 with `LANES` = 2, the standard cells of the final layouts other than fill, decap, tap and antenna cells, with tie cells, clock tree and all buffers | make check-targets on signoff-top-8 and signoff-antenna-8 |
| SRAMs | 14 | 14 | route-top-1 |
| channels between partitions | at most 30 um | 19.74 to 20.16 um | place-2 |
| keep-out | a fifth of the width by a quarter of the height, empty | 439.78 x 903.42 um, empty | place-2 |
| static IR drop per rail | 3% (2% partition, 1% top) | partition 0.037%, top 0.458% | signoff-antenna-8, signoff-top-8 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 28 and 17, top 26 and 18 | signoff-antenna-8, signoff-top-8 |
| coverage | 90% of lines and branches | partition 98.7% and 96.3%, top 99.2% and 97.1% | signoff-antenna-8, signoff-top-8 |

Figures name the run records under `runs/`. A placed figure rests on ideal clocks and estimated wires.
`signoff` is a tool that the project needs: it is the installed sign-off command, and only its SIGNOFF PASS counts
as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `antenna/` partition, `top/` top level, `common/` SRAM and synchronizer wrappers |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases (`tests/cases/make_cases.py`) |
| `formal/` | equivalence proofs of the mutants that no bench can catch |
| `model/` | reference model in Python |
| `flow/` | constraints by mode, and the setup, floorplan, power grid, clock, stage and ECO scripts of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices and Z3, and the IHP SG13G2 PDK under `$PDK_ROOT`. `.ci/run` installs the Debian
packages it needs and checks that the rest is present.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off groups lock, design, bench, coverage and mutants at both levels, the four-state simulation, the budget revision's rule on the committed flat results, the equivalence proofs and their bad inputs, the flow through global placement of the partition with its stage and floorplan checks, and `signoff --early` on both levels |
| `make top` | the partition to GDS and views, then the top to GDS |
| `make proofs`, `make proofs-bad` | the equivalence proofs of `formal/`, and the non-equivalent mutants that each must reject |
| `make eco-top` | an ECO round on the routed top from its sign-off parasitics, with the edits of `flow/ackdet/eco.tcl`, routed and finished as the flow variant `eco` (after `make signoff`) |
| `make handoff` | the hand-off views of both levels under `build/handoff` (after `make signoff`) |
| `make -j2 signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own scripts; a level counts only with SIGNOFF PASS |

`build/` holds every result. Make it a link to a folder outside the checkout (for example under `/var/cache`)
so that a clean checkout starts empty.
