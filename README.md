# alexandrite-ackdet

A CDMA2000 reverse ACK and power-control channel detector for one sector of a base-station receiver, in IHP
SG13G2 at 115 MHz. Four hardened antenna partitions (`ackdet_antenna`, one netlist, one abstract and one
constraint set, placed four times) despread and accumulate 256 fingers each, two chips per cycle in each of two
finger lanes. The top (`ackdet`) decodes configuration packets from the searcher, combines every user's fingers
across antennas in two user-state memories, ends each ACK early when its sum crosses a threshold, and makes one
power-control decision per user every 1.25 ms.

![the routed, gated top level of run pn-restart-2](runs/ackdet_gated_route.png)

**Status: the design with its two mends after release 1.1 is signed off at both levels (run pn-restart-2).** The
short PN generators now insert the zero after the run of 14 zeros, so their period is 32,768 chips, and after a
core reset alone no finger is due until the buffer writer has written its first word, so fingers written at once
are no longer cleared as stale. Both levels gave SIGNOFF PASS and every project script that `make signoff` runs
passed, flat timing now among them with a check of its own on negative slack. The build was made in one build
folder from an empty start, with the top built again from global route after two flow changes (section Mends
after release 1.1). A clean checkout of the last commit was not built in one uninterrupted `make -j2 signoff`, and
`signoff run --release` was not run. Release 1.1 (tag `v1.1`, run release-1.1-3) and release 1.0 (tag `v1.0`,
commit 1021a13) hold both faults. The list of open items (`signoff/pending`) is empty.

![the routed, gated partition of run pn-restart-2](runs/ackdet_antenna_gated_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, partition | 8.695 ns (115 MHz) | setup +1.276 ns, hold +0.070 ns, both modes, every corner | pn-restart-2 |
| core clock, top | 8.695 ns (115 MHz) | setup +0.234 ns, hold +0.117 ns, both modes, every corner | pn-restart-2 |
| port-register clock skew, top | within 0.5 ns of the mean | 0.377 ns | pn-restart-2 |
| flat timing, both levels, four instances | no negative slack | setup +0.041 ns (func, slow), hold +0.041 ns (fast) | make flat-timing in pn-restart-2 |
| result latency without contention | within 6 cycles | 6 cycles for every result that met no other request, on RTL and on the synthesized and final netlists of both levels | make latency in pn-restart-2 |
| placed slow-corner WNS within 5% of the period | -0.43 ns or better | partition +1.05 ns, top +0.76 ns | pn-restart-1 (the top's placement, kept in pn-restart-2) |
| fingers carried in the workload | 1,024 | 1,024 | bench `test=workload`, pn-restart-2 |
| lane occupancy | 68% planned | 68.4% (configured chip work) | bench `test=workload`, pn-restart-2 |
| partition utilization | 52% | 52.2% as placed | make check-floorplan in pn-restart-2 |
| cells as placed | about 141,000 (first plan 76,000); release 1.1: at most 22,150 (partition) and 41,180 (top) by sign-off's count | 4 x 21,639 + 37,369 = 123,925 with `LANES` = 2, the standard cells of the final layouts other than fill, decap, tap and antenna cells, with tie cells, clock tree and all buffers; sign-off's count, with antenna cells, 21,654 and 37,974 | make check-targets in pn-restart-2 |
| power, typical corner, workload | release 1.1: at most 27.0 mW (partition), 150.0 mW (top with four partitions) | 24.01 mW, 126.35 mW | pn-restart-2 |
| outline | at most 1,369,000 um2 (partition), 7,947,000 um2 (top) | 1,313,205 um2, 7,646,825 um2 | pn-restart-2 |
| SRAMs | 14 | 14, 2 in the top and 3 in each partition | pn-restart-2 (sign-off's macro checks; the hand-off GDS was read back in release-1.1-3) |
| channels between partitions | at most 30 um | 19.74 to 20.16 um | make check-floorplan in pn-restart-2 |
| keep-out | a fifth of the width by a quarter of the height, empty | 439.78 x 869.40 um, empty | make check-floorplan in pn-restart-2 |
| static IR drop per rail | 3% (2% partition, 1% top) | VDD: partition 0.027%, top 0.573%, 0.600% together; VSS 0.128% together | pn-restart-2 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 17, top 27 and 19 | pn-restart-2 |
| coverage | 90% of lines and branches | partition 98.8% and 96.4%, top 99.2% and 97.1% | pn-restart-2 |

Figures name the run records under `runs/`. A placed figure rests on ideal clocks and estimated wires.
`signoff` is a tool that the project needs: it is the installed sign-off command, and only its SIGNOFF PASS counts
as signed off.

## Mends after release 1.1

Two faults of release 1.1's partition RTL are mended. The short PN steps (`lane_code_step.sv`) were plain
m-sequence steps, so every finger lost its transmitter's chip timing at the inserted chip, once every 26.67 ms. They
now follow state 1 with the zero state and the zero state with `15'h4000` (specification, Code generators). After a
core reset alone, `write_position` read 0 until the first sample word after ready was written, several
microseconds after the credits return, so the scheduler and the lane took a finger written at once with a start
from 8,193 to 15,383 as stale and cleared it. The buffer writer now sets `position_valid` with its first write, and
the scheduler finds no finger due before it (specification, Buffer writer). The reference model and the case
generator follow both rules, and `groups.hex`, which crosses the quadrature inserted chip, was generated again.
The other locked cases come out byte for byte as before.

Seven new extra bench runs test the mends (verification chapter). `inserted` runs a finger across both inserted
zeros, `restart` writes finger 17 at once after a core reset at the rated radio period, and the four `period` runs
take fingers in all four context slots of every partition through each state at which a zero detect can fire, at
both code steps. On the RTL from before the mends, `inserted` and `restart` fail, and `period_second` and
`period_first` catch the two short PN mutants that survived the partition's first draw (`make survivors`).

Flat timing (`scripts/flat_timing.tcl`) now fails when any setup or hold WNS of any mode and corner is below 0,
and `make flat-timing-bad` also runs the functional constraints with a core clock of 6.695 ns, which must fail on
negative slack alone. The sample FIFO's crossing states its true reason in `signoff/ackdet_antenna.toml` and in the
partition's constraints: a word leaves with its write pointer and is read only after the pointer has passed two
core flops. The lane-gate equivalence proof cuts the code steps, since the uncut induction step ran past its
time-out with the inserted zero (verification chapter).

The flow changed at the top only. Global route derates Metal2 by 0.55 in place of 0.65, because the mouth of the
strip between `u_antenna0` and the keep-out overflowed by one track in 14 cells (record pn-restart-1), and every
`sg13g2_buf_1` that drives a user-state SRAM input is sized to `sg13g2_buf_2` before global route's repairs,
because one of them drove 60 fF after routing and sign-off read 0.5954 ns against the view's 0.5952 ns (25
buffers, record pn-restart-2). No ECO round was needed, and no ECO script or patch was added.

| Figure | Release 1.1 (release-1.1-3) | Mended (pn-restart-2) |
|---|---|---|
| partition setup, hold | +1.462 ns, +0.031 ns | +1.276 ns, +0.070 ns |
| top setup, hold | +0.587 ns, +0.075 ns | +0.234 ns, +0.117 ns |
| flat timing, setup at slow, hold at fast | +0.432 ns, +0.001 ns | +0.041 ns, +0.041 ns |
| partition cells, sign-off's count | 21,537 | 21,654 |
| top cells, sign-off's count | 36,991 | 37,974 |
| partition power, top with four partitions | 24.32 mW, 125.72 mW | 24.01 mW, 126.35 mW |
| partition outline, top outline | 1,307,010 um2, 7,613,578 um2 | 1,313,205 um2, 7,646,825 um2 |
| top port-register skew | 0.354 ns | 0.377 ns |
| static IR drop, VDD, partition and top | 0.034%, 0.067% | 0.027%, 0.573% |
| partition mutants, all and control | 26 of 30, 18 of 20 | 27 of 30, 17 of 20 |

Open after the mends:

- A clean checkout of the last commit was not built and signed off in one uninterrupted `make -j2 signoff`. The
  figures above come from one build folder that started empty, in which the top was built again from global route
  after the two flow changes.
- `signoff run --release` was not run. The design's own bench alone, which binds at a release, catches 83.3% of
  the partition's draw of all modules (25 of 30, at least 85% at a release) and 80% in control, because the
  extra bench's runs do not count there.
- The top's setup margin fell from +0.587 ns to +0.234 ns at sign-off, and flat timing reads the same combiner
  path (`u_combiner.s2_soft_ack[3]` to `u_combiner.s3_soft_less[14]`) at +0.041 ns on the kit's cell Liberty.
  The path itself did not change in the RTL. Its cause was not traced.
- The top's VDD drop rose to 0.573% at `late_leaf_branch_17`, a clock buffer in the channel between partitions at
  (1,183, 1,014) um, within the top's 1%. Its cause was not traced.
- `make handoff`, `make liberty-view` and `make antenna-strict` were not run on this build, so the hand-off views,
  the Liberty view's comparison with flat timing and the strict antenna reading stand as in release-1.1-3.
- `restart` catches the core-reset fault only while the scheduler reads the finger between its write and the first
  sample word after ready (finger indices 3 to at least 40 at the rated radio period). The `period` runs detect a
  diverged code through power-control decisions whose setpoints are tuned to their cases, and a finger can change
  slot in up to 8 of 126 batches (verification chapter).
- The open items of release 1.1 below still stand, apart from the flat hold of +0.001 ns.

## Release 1.1

The release is tagged `v1.1`. Its design and flow files are those of commit b252a6e, which a clean checkout built,
signed off and wrote the hand-off views of with `make -j2 signoff` and `make handoff` (run release-1.1-3). The RTL
gates the core clock by register group: 51 gates in each partition over 1,840 of its 2,948 flops, and 213 in the
top over 4,821 of its 6,303 (the specification's clocking section). Each gate is the kit's `sg13g2_slgcp_1` behind
`rtl/common/clock_gate.sv`, its enable is exactly the load condition of its group, or reset for a group with an
asynchronous reset, and its test enable is `scan_en`. Port registers, synchronizers, SRAM clocks and the
`radio_clk` domain stay on the free tree. Every bench run passes on the RTL with the same output as release 1.0,
the new cases `single`, `together`, `behind` and `header` among them (an extra bench, since the bench holds twelve
runs), with a result latency of 6 cycles, and every run also passes from random starts (`make random-start`).

The flow traces clocks through the gates in scan stitching and in the floorplan check, splits clock buffers that
the tree builder leaves over the fanout limit, removes the tree builder's balancing delay ahead of the partition's
free registers, keeps the top's tree out of the channels between partitions while it is built, moves a port
register only within its own gate's subtree, traces the top's port registers through logic, and gives delay cells
to the top's scan inputs that the hold repair would stall on. The partition's outline was derived again from the
gated netlist and placed at 52.4% (record outline-2), and the top's outline follows from it (2,198.88 x 3,462.48
um).

| Figure, partition | Release 1.0 (release-1) | Release 1.1 (release-1.1-3) |
|---|---|---|
| power, typical corner, workload | 33.75 mW | 24.32 mW (target 27.0) |
| power: clock network, flops, SRAMs, other logic | 12.94, 12.43, 6.59, 1.79 mW | 9.06, 7.23, 6.58, 1.44 mW |
| cells as placed, sign-off's count | 24,093 | 21,537 (target 22,150) |
| die | 1,368,954 um2 | 1,307,010 um2 |
| setup, hold | +0.957 ns, +0.081 ns | +1.462 ns, +0.031 ns |
| port-register clock arrival, slow and fast | 1.520 ns, 0.664 ns | 1.612 ns, 0.700 ns (G1: within 0.1 ns) |
| port-register skew, slow corner | 0.030 ns | 0.173 ns |

| Figure, top with four partitions | Release 1.0 (release-1) | Release 1.1 (release-1.1-3) |
|---|---|---|
| power, typical corner, workload | 200.05 mW | 125.72 mW (target 150.0) |
| the top's own power: clock network, flops, SRAMs and other logic | 30.7, 29.7, 4.7 mW | 19.83, 7.58, 1.05 mW |
| cells as placed, sign-off's count | 44,767 | 36,991 (target 41,180) |
| die | 7,946,049 um2 | 7,613,578 um2 |
| setup, hold | +0.692 ns, +0.153 ns | +0.587 ns, +0.075 ns |
| port-register skew, slow corner | 0.138 ns | 0.354 ns |
| flat timing, func: setup at slow, hold at fast | +0.529 ns, +0.075 ns | +0.432 ns, +0.001 ns |

Release 1.1 carries the hand-off changes of record handoff-2: one SDC per mode and corner, written with that
corner's views and parasitics alone, and the antenna diodes kept in the hand-off netlist. A timer session on the
views of release-1.1-3 gives sign-off's setup and hold slack in both modes at all three corners, at both levels, to
the fourth decimal.

Closed in release 1.1: both levels signed off from one clean checkout, also under `signoff run --release`, with the
release's power and cell goals judged and the partition at 52% as placed (record release-1.1-3); the partition's
port registers within G1; the review cases G1 to G5 entered with their covering runs (design review); the top's
clock trunk that routed around the partitions (record top-trunk); the reset term missing from 18 of the
partition's gate enables, which left gated registers unreset in simulation from a random start (record
gated-top-1); a port register re-hung outside its gate's subtree; the top's hold repair that stalled on a scan
input, and the delay cells that then overflowed global route (records release-1.1-2 and top-scan-delay); the three
mutants that survived in gating logic, now caught by `behind`, `header` and `single`, and the two in the short PN
code steps, caught by `period_second` and `period_first` (`make survivors`); the lane-gate patch
of G4 proved equivalent to the RTL and the early-store patch caught, by formal tasks (`make proofs`); the budget
chapter names the run that made its flat results, so a build leaves the checkout unchanged; the antenna areas
stated as the views hold them; the partition's Liberty view compared with flat timing on every port path (record
flat-liberty-2); the equivalence proofs carried over to the gated RTL; the per-module sizing tables regenerated
from the release build.

Open in release 1.1:

- Flat timing on the trial clock trees before the outline was frozen was not run.
- Flat timing reads the partition's worst hold path (`u_config.link_data[27]` to `u_config.entry[251]`, +0.031 ns
  at the partition's sign-off) at +0.001 ns at the fast corner, on the kit's cell Liberty.
- The strict antenna reading (`make antenna-strict`) of release-1.1-3 finds 6 gates over the limit in the
  partition, all inside the lane 0 sample buffer's SRAM, at a cumulative ratio of up to 260.3, which the top's GDS
  holds in each partition, and 4 gate shapes of the top's own at 200.6 (release 1.0: 205.9). Sign-off's antenna
  check and the kit's deck pass them.
- G1 is shown at the partition only. The top's mean clock arrival over all registers moved from 3.975 ns to 4.285
  ns at the slow corner, where about 5,050 registers arrive 0.4 ns after the rest, while its port registers arrive
  at about 3.98 ns on average. Release 1.0's own port-register arrivals were not recorded. The links and boundary
  scan chains keep +0.122 ns and +0.136 ns of hold at the fast corner in flat timing (record release-1.1-3).
- The partition's Liberty view still reads kinder than flat timing on most input pins: on the same cell library,
  setup up to 0.409 ns (`scan_in[2]`) apart from the reset's crossing bound, and hold up to 0.100 ns (`cfg_data`);
  outputs agree within 32 ps, and flat timing passes every pin (`make liberty-view` in release-1.1-3).
- The gating check's bad input is not caught by any bench run, and the random-start check's bad input is caught by
  the random starts at one of its nine gates only. The reset-term check (`make reset-term`) catches all nine on the
  RTL, but does not look at synchronous resets or at the netlists (verification chapter).

## Release 1.0

The release is commit 1021a13, tagged `v1.0`. A clean checkout of it builds both levels, signs them off and writes
the hand-off views with `make -j2 signoff` and `make handoff` (run release-1, 1 h 27 min at 8 flow threads). Later
commits change documents, run records, the picture target, the hand-off netlist and SDC (record handoff-2), the
strict antenna check (record antenna-strict) and flow settings that are off by default, and the flow of the last
commit with those settings off rebuilds the release's databases byte for byte (record antenna-strict).
`runs/signoff.csv` and `doc/budget.rst` hold what the release build wrote. The budget chapter now names the run that
made its flat results (`RUN_NAME`, release-1 for the committed file) in place of their file dates, so a build from
the same inputs writes it again unchanged.

Closed in this release: both levels signed off under the release bars with the outline among the locked goals; the
result latency measured (6 cycles); a reset inside a configuration packet settled as a rule on the searcher and
tested (`interrupt`); the order in which results enter the combiner stated as the rule for an early ACK and tested
with both orders (`order`); the constraints' crossing pair stated once (record sdc-1); flat timing no kinder than
sign-off on port paths that stay in the top (record flat-ports); the ECO stage's hold repair run on routed nets
(record eco-6); the global-route database's difference between checkouts explained (record repeat-grt); per-module
sizing in the floorplan chapter. After the release, the hand-off netlist keeps the antenna diodes and each mode
has an SDC for each corner; a timer session on the views then gives sign-off's setup and hold slack in both modes
at all three corners, at both levels, to the fourth decimal (record handoff-2).

Open, with figures:

- The top's sign-off times every path through a partition pin on the partition's Liberty view, and that view reads
  kinder than flat timing of the same layout on almost every input pin (`make liberty-view`, record
  flat-liberty-2). With the same cell library on both sides, setup is up to 0.385 ns kinder (`scan_in[3]` behind a
  slow edge, 1.556 ns on the radio reset's crossing bound) and hold up to 0.102 ns (`cfg_data`). The top's sign-off
  hold of +0.153 ns is such a path, which flat timing reads at +0.125 ns (+0.086 ns on the kit's library). The
  view's checks are written without derates, at one input slew, and hold the internal clock latency that a bound
  without clock latency cannot remove. Outputs agree within 26 ps, and flat timing passes every pin. The scan-port
  hold that flat timing read up to 0.11 ns kinder (record flat-ports) is the slew effect in the other direction.
- Under the strict antenna reading (`make antenna-strict`: a metal counts toward a gate's ratio until a diffusion
  joins the net at that metal) the top's GDS has one gate over the kit's cumulative limit: 205.9 against 200 at
  Metal3, inside the SRAM `u_combiner.u_ack_state.u_macro` behind its input `A_DIN[53]`, whose driver joins only
  through Metal4. Sign-off's antenna check and the kit's deck pass it. Two variants with diodes at the SRAM inputs
  removed that gate but left another at 202.0 (record antenna-strict). The partition has none.
- The abstracts that the flow writes (`ackdet.lef` and `ackdet_antenna.lef` in its results) state no antenna areas,
  and the top was built with the partition's. The copies that `make handoff` writes carry them for every signal pin:
  a gate area on each input, a diffusion area on each output and on each input with a diode, and the net's metal by
  layer (record handoff-2).
- The partition budget was revised from flat results whose port reference was 0.14 ns early. The revision's rule
  would now give about 5.8 ns (5.6 used) for functional `scan_in`, 12.3 ns (12.1) for shift inputs and 46.8 ns
  (47.1) for the samples. These are estimates; the budgets are revised exactly once, and both levels pass with them.
- The latency check runs outside the sign-off bench, because that bench may not reach inside the design, and it
  bounds only results that meet no other request.
- The gating check's bad input is not caught. No run can make a result wait more than one cycle at the result
  sender, so a lane gate that follows only whether the lane holds a finger passes every run of waiting lanes, and
  `make signoff` and CI leave `gating-bad` out. The formal tasks on the lane prove `lane_gate.patch` equivalent to
  the RTL, so no run can ever catch it, and catch `early_store.patch` with a result held three cycles at
  `result_ready` low (`make proofs-bad`). The runs still catch neither (verification chapter).
- The flow and the views use the platform's cell Liberty, revision 0.1.3, and flat timing the kit's 0.1.4, which
  reads up to 0.16 ns slower on the top's weakly driven paths (record flat-liberty).
- The top's sign-off times each partition by its Liberty view, an abstract model, so the top's own slack figures
  rest on it. Flat timing with both netlists and their parasitics covers the same paths in full (+0.529 ns setup,
  +0.075 ns hold).
- Power (200.05 mW) is at the typical corner from the workload's activity without cell delays, and the drop is
  static with ideal supplies at the pins: both are estimates. DRC does not look inside the kit's SRAMs, and the
  release runs left out the kit's extra rules and density, as their notes say.
- The bench's weaknesses and the eight surviving mutants argued unobservable or unreachable are listed in the
  verification chapter; three further survivors are proved equivalent (`make proofs`).

The release needs the tools listed below.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `antenna/` partition, `top/` top level, `common/` SRAM and synchronizer wrappers |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases (`tests/cases/make_cases.py`) |
| `formal/` | equivalence proofs of the mutants that no bench can catch, and of the gating check's lane-gate patches |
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
| `make ci` | the test command: sign-off groups lock, design, bench, coverage and mutants at both levels, the four-state simulation, the result latency check on the RTL and its delayed-write build, the gating check on the RTL, the survivors check, the random-start check and its bad input, the reset-term check and its bad input, the budget revision's rule on the committed flat results, the strict antenna check's bad input, the equivalence proofs and their bad inputs, the flow through global placement of the partition with its stage and floorplan checks, and `signoff --early` on both levels |
| `make top` | the partition to GDS and views, then the top to GDS |
| `make proofs`, `make proofs-bad` | the equivalence proofs of `formal/`, with the lane invariant and the lane-gate miter, and the non-equivalent mutants and patched copies that each must reject |
| `make eco-top` | an ECO round on the routed top from its sign-off parasitics, with the edits of `flow/ackdet/eco.tcl`, routed and finished as the flow variant `eco` (after `make signoff`) |
| `make handoff` | the hand-off views of both levels under `build/handoff` (after `make signoff`) |
| `make latency` | the result latency check on the RTL and on the synthesized and final netlists of both levels, and its delayed-write build (after `make signoff`) |
| `make gating`, `make gating-bad` | the extra bench's runs of waiting lanes on the RTL, in which a lane must stay idle after a result that waited at the result sender, and the two lane-gate patches that each of those runs must catch (`gating-bad` fails today, see the open list) |
| `make survivors` | the five mutants in gating logic and in the short PN code steps that survived the draws of the top and the partition, each applied to a copy of the RTL, where its extra bench run (`behind`, `header`, `single`, `period_second`, `period_first`) must fail, while the runs pass on the RTL |
| `make random-start`, `make random-start-bad` | every bench run on the RTL from three random starts and from all ones, each of which must pass, and a patch that removes the reset term from gate enables, with which a run must fail |
| `make reset-term`, `make reset-term-bad` | a proof in Yosys that every clock gate of both levels is open while the asynchronous reset of its registers is asserted, and the random-start patch, with which exactly its nine gates must fail |
| `make antenna-strict` | the kit's antenna rules with protection counted only from the metal that joins it, on both levels' GDS, and its bad input (after `make signoff`; both levels fail it on gates inside the lane 0 sample buffer's SRAM, see the open list) |
| `make module-sizes` | the per-module sizing tables of the floorplan chapter (`doc/module_sizes.rst`) from the synthesized netlists |
| `make liberty-view` | every partition pin of the four instances timed on the partition's Liberty view as the top's sign-off times it, beside flat timing on both cell library revisions, with the comparison's bad inputs (after `make signoff`; release-1 fails it, see the open list) |
| `make pictures` | the layout and clock pictures of `runs/` from the final databases, under `build/pictures` |
| `make -j2 signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own scripts; a level counts only with SIGNOFF PASS; `RUN_NAME=NAME` names the run in the budget chapter (`local-build` if not given) |

`build/` holds every result. Make it a link to a folder outside the checkout (for example under `/var/cache`)
so that a clean checkout starts empty.
