# alexandrite-ackdet

A CDMA2000 reverse ACK and power-control channel detector for one sector of a base-station receiver, in IHP
SG13G2 at 115 MHz. Four hardened antenna partitions (`ackdet_antenna`, one netlist, one abstract and one
constraint set, placed four times) despread and accumulate 256 fingers each, two chips per cycle in each of two
finger lanes. The top (`ackdet`) decodes configuration packets from the searcher, combines every user's fingers
across antennas in two user-state memories, ends each ACK early when its sum crosses a threshold, and makes one
power-control decision per user every 1.25 ms.

![top level after placement](runs/ackdet_place.png)

**Status: not signed off.** The design is laid out at full size through placement at both levels. Routing, the
hardened views from the routed partition and the full sign-off runs are the next work, and every open item is in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | partition placed WNS +0.18 ns, top placed WNS -0.88 ns | place-2, place-1 |
| fingers carried in the workload | 1,024 | 1,024 | bench `test=workload` |
| lane occupancy | 68% planned | 68.4% (configured chip work) | bench `test=workload` |
| partition utilization | 52% | 52.1% | place-2 |
| cells as placed | about 76,000 | 127,652 with `LANES` = 2 | place-1 |
| SRAMs | 14 | 14 | place-1 |
| channels between partitions | at most 30 um | 20 um | place-1 |
| gap beside `u_antenna0` | about 90 um | 90.34 um | place-1 |
| static IR drop | 3% per rail (2% partition, 1% top) | not measured yet | |

Figures name the run records under `runs/`. A placed figure rests on ideal clocks and estimated wires.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `antenna/` partition, `top/` top level, `common/` SRAM and synchronizer wrappers |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases (`tests/cases/make_cases.py`) |
| `model/` | reference model in Python |
| `flow/` | constraints by mode, and the setup, floorplan, power grid, clock and stage scripts of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`. `.ci/run` installs the Debian
packages it needs and checks that the rest is present.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off groups lock, design, bench, coverage and mutants at both levels, the four-state simulation, the flow through global placement of the partition with its stage and floorplan checks, and `signoff --early` on both levels |
| `make place-top` | synthesis and placement of the partition, its views, then synthesis and placement of the top |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own scripts |

`build/` holds every result. Make it a link to a folder outside the checkout (for example under `/var/cache`)
so that a clean checkout starts empty.
