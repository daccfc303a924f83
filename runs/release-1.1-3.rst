release-1.1-3: release 1.1 signed off at both levels from a clean checkout
=============================================================================

Commit ae73772 was cloned into an empty folder with its own empty build folder (``build`` a link to an empty
folder), and ``make -j2 signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1`` started there at 02:52 UTC, at the
Makefile's fixed 8 flow threads and 6 for each sign-off run. At 03:16, with the partition built and the top in its
clock tree stage, the run was stopped, the clone was brought to commit b252a6e, whose only change to the design and
flow files is the top's clock tree script (record top-scan-delay) and its settings, and the same command was started
again. Every design and flow file of this build equals those of b252a6e. The Makefile's list of clock tree settings
gained ``PORT_EARLY_LIMIT``, which changed the partition's stamp of that stage too, so the partition was built again
from its clock tree stage. Its views and GDS came out byte for byte as before, so the top's synthesis, floorplan
and placement were not run again.

The second start ended at 05:22 UTC (2 h 06 min)::

    SIGNOFF PASS ackdet_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ackdet: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

and every project script that ``make signoff`` runs after the two sign-off runs passed: flat timing in both modes
at both corners and its bad input, the budget table, the scan shift through every chain (the partition's 4 chains
of 2,928 flops, and the top's 20 chains of 18,009 flops with the partitions') and its cut chain, the targets, the
floorplan checks, the four-state simulation and its bad input, the result latency on the RTL and on the synthesized
and final netlists of both levels, the gating check, the survivors check and the 48 random-start runs. No ECO round
was needed. The lock check is not applicable in a folder outside the project's own checkout; ``signoff lock``
passes in the project's own. Nothing was waived and ``signoff/pending`` is empty.

``signoff run --release`` on the same build then passed at both levels, with this release's goals judged::

    SIGNOFF PASS ackdet_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ackdet: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both release runs note what they leave out: DRC inside the kit's SRAMs (black boxes), the kit's extra rules ("this
is a release of over 10,000 cells") and density.

A second clean clone, of commit 97aeca5 (tagged ``v1.1``, with the same design and flow files), ran the same
command without a stop, with ``RUN_NAME=release-1.1-3``, from 06:24 to 08:15 UTC (1 h 51 min, beside a CI run for
part of it). It ended in SIGNOFF PASS at both levels with all 93 figures of each level's ``report.json`` equal to
this build's, the same flat timing, and every project script passing, and it left the checkout unchanged
(``git status`` empty, ``doc/budget.rst`` and ``runs/signoff.csv`` written byte for byte). The ``--release`` runs,
``make handoff`` and the strict antenna reading were not repeated on that clone.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ackdet_antenna``
     - ``ackdet``
   * - synthesis
     - 0:18
     - 0:18
   * - floorplan
     - 0:15
     - 0:21
   * - placement
     - 1:55
     - 4:45
   * - clock tree
     - 0:43
     - 3:51
   * - global route
     - 1:53
     - 11:12
   * - detailed route
     - 7:41
     - 41:10
   * - fill, merge and report
     - 1:05
     - 3:12
   * - sign-off run
     - 24 min, beside the top's stages
     - 25 min
   * - ``--release`` run
     - 21 min
     - 28 min

The partition's stages are those of the first start, from synthesis to placement, and of the second, from the
clock tree on. The project's scripts took 30 min after the top's sign-off run. Stage times are minutes and
seconds, with other runs on the machine.

Partition beside release 1.0
----------------------------

Every figure of the partition equals record release-1.1-2's. Release 1.0's figures are those of record release-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (release-1.1-3)
   * - power, typical corner, workload
     - 33.75 mW
     - 24.32 mW (goal 27.0)
   * - clock network, flops, SRAMs, other logic
     - 12.94, 12.43, 6.59, 1.79 mW
     - 9.06, 7.23, 6.58, 1.44 mW
   * - cells as placed, sign-off's count
     - 24,093
     - 21,537 (goal 22,150)
   * - cells as placed, the README's count
     - 24,081
     - 21,523
   * - synthesized cells, standard-cell area
     - 20,880, 392,756 um2
     - 17,286, 384,341 um2
   * - die
     - 1,638.72 x 835.38 um, 1,368,954 um2
     - 1,638.72 x 797.58 um, 1,307,010 um2
   * - utilization as placed
     - 52.0%
     - 52.4%
   * - setup, hold, worst of both modes and all corners
     - +0.957 ns, +0.081 ns
     - +1.462 ns, +0.031 ns
   * - port-register clock arrival, slow and fast
     - 1.520 ns, 0.664 ns
     - 1.612 ns, 0.700 ns
   * - port-register skew, slow corner
     - 0.030 ns
     - 0.173 ns
   * - worst slack into a gate's enable, slow corner
     - no gates
     - +3.713 ns
   * - static drop, worst rail
     - 0.037%
     - 0.034%
   * - mutants caught, of all and of control
     - 28 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - lines and branches covered
     - 98.7%, 96.3%
     - 98.8%, 96.4%

The port registers arrive 0.092 ns later at the slow corner and 0.036 ns later at the fast corner than in release
1.0, within G1's 0.1 ns.

Top beside release 1.0
----------------------

The top's power includes its four partitions at 24.32 mW each. Its own split is sign-off's (clock, sequential and
combinational figures, and the macro figure less the four partitions). Release 1.0's split is from its power report
as the release's plan quotes it, which gives SRAMs and other logic only together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (release-1.1-3)
   * - power, typical corner, workload, with four partitions
     - 200.05 mW
     - 125.72 mW (goal 150.0)
   * - the top's own power
     - 65.1 mW
     - 28.46 mW
   * - clock network, flops, SRAMs, other logic
     - 30.7, 29.7, 4.7 (SRAMs and other logic) mW
     - 19.83, 7.58, 0.35, 0.70 mW
   * - cells as placed, sign-off's count
     - 44,767
     - 36,991 (goal 41,180)
   * - cells as placed, the README's count
     - 44,767
     - 36,359
   * - synthesized cells, standard-cell area
     - 29,595, 822,478 um2
     - 19,484, 794,457 um2
   * - die
     - 7,946,049 um2
     - 2,198.88 x 3,462.48 um, 7,613,578 um2
   * - setup, hold, worst of both modes and all corners
     - +0.692 ns, +0.153 ns
     - +0.587 ns, +0.075 ns
   * - mean clock arrival, slow and fast
     - 3.975 ns, not recorded
     - 4.285 ns, 1.886 ns
   * - port-register skew, slow corner
     - 0.138 ns
     - 0.354 ns (limit 0.5), 0 of 131 port registers over
   * - worst slack into a gate's enable, slow corner
     - no gates
     - +2.271 ns
   * - static drop, worst rail
     - 0.458%
     - 0.067%
   * - mutants caught, of all and of control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 99.2%, 97.1%
     - 99.2%, 97.1%
   * - flat timing, func: setup at slow, hold at fast
     - +0.529 ns, +0.075 ns
     - +0.432 ns, +0.001 ns
   * - all four partitions and the top as placed, the README's count
     - 141,091
     - 122,451

The earliest port register at sign-off is ``u_decision_queue.next_high[5]``, 0.354 ns ahead of the mean at the slow
corner, 0.222 ns at the typical and 0.140 ns at the fast corner. The clock tree stage read the 126 port registers
that it traces between 0.316 and 0.117 ns ahead of the mean on its estimate, so none took buffers
(``PORT_EARLY_LIMIT`` 0.35 ns)::

    cts: 1092 scan inputs get 1494 delay cells
    [INFO RSZ-0032] Inserted 5004 hold buffers.
    cts: 126 registers at the ports of core_clk, late clock arrival 4.258 to 4.457 ns, mean 4.574 ns

Global route ended with no overflow, +0.330 ns setup and +0.198 ns hold on its estimate, the same figures as
variant ``thr10`` of record top-scan-delay. Detailed route ended with no violation after 41 min.

The worst path into a gate's enable at the slow corner ends at the decision queue's entry gate, in an OpenSTA
session on sign-off's netlist, parasitics and constraints::

    Startpoint: u_combiner.decision_valid$_DFF_PN0_
    Endpoint: u_decision_queue.g_entry[106].u_gate_entry.u_cell
               2.271   slack (MET)

Flat timing
-----------

Flat timing of both netlists and their parasitics, four instances of the partition::

    flat func slow setup: WNS 0.432 ns, TNS 0.000 ns
    flat func slow hold: WNS 0.031 ns, TNS 0.000 ns
    flat func fast setup: WNS 2.689 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.001 ns, TNS 0.000 ns
    flat shift slow setup: WNS 5.245 ns, TNS 0.000 ns
    flat shift slow hold: WNS 0.031 ns, TNS 0.000 ns
    flat shift fast setup: WNS 7.325 ns, TNS 0.000 ns
    flat shift fast hold: WNS 0.001 ns, TNS 0.000 ns

The worst hold path at the fast corner lies inside each partition, from ``u_config.link_data[27]`` to
``u_config.entry[251]``, the partition's own worst hold path at sign-off, where it reads +0.031 ns. Flat timing
reads it 30 ps worse with the kit's cell Liberty, revision 0.1.4, which it takes in place of the platform's 0.1.3
that sign-off reads. On the platform's Liberty the same flat session reads +0.032 ns (``make liberty-view``, below).
It meets, with 1 ps to spare. The links' worst hold at the fast corner is +0.122 ns (``cfg_data[4]`` of
``u_antenna2``) and the boundary scan chains' +0.136 ns (``scan_in[2]`` of ``u_antenna3``).

Hand-off
--------

``make handoff`` wrote the views of both levels under ``build/handoff``. A fresh OpenSTA session for each level,
mode and corner read the level's hand-off netlist, SPEF and SDC of that mode and corner, the platform's cell Liberty
and the kit's SRAM views of the corner, and, for the top, the partition's hand-off Liberty view of the corner. No
session printed a warning, and every slack equals sign-off's to the fourth decimal:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
   * - ``ackdet_antenna``
     - func
     - +1.4621 / +1.9003 / +2.1445
     - +0.0473 / +0.0466 / +0.0306
   * - ``ackdet_antenna``
     - shift
     - +5.3752 / +6.6599 / +7.4004
     - +0.0473 / +0.0466 / +0.0306
   * - ``ackdet``
     - func
     - +0.5875 / +2.0436 / +2.7853
     - +0.4319 / +0.2409 / +0.0753
   * - ``ackdet``
     - shift
     - +25.5219 / +27.2179 / +28.1402
     - +0.4318 / +0.2408 / +0.0753

A KLayout session counted the SRAM macros in the hand-off GDS of the top: four ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and two ``RM_IHPSG13_1P_64x64_c2_bm_bist``, 14 in all. Release 1.1
carries the hand-off changes of record handoff-2 (one SDC per mode and corner, and the antenna diodes kept in the
netlist). These sessions were kept outside the repository.

Other reads of this build
-------------------------

The strict antenna reading (``scripts/antenna_strict.py``, the commands of ``make antenna-strict``, run on the two
GDS side by side at 4 threads each after ``make antenna-strict-bad`` had passed) gives::

    ANTENNA STRICT FAIL: ackdet_antenna: 24 markers on 6 gate shapes (Ant.b_Metal4, Ant.b_Metal5,
    Ant.b_TopMetal1, Ant.b_TopMetal2), worst cumulative ratio 260.3
    ANTENNA STRICT FAIL: ackdet: 40 markers on 10 gate shapes (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1,
    Ant.b_TopMetal2), worst cumulative ratio 260.3

The partition's six are those of record release-1.1-2, inside the lane 0 sample buffer's SRAM, and the top's GDS
holds them in the partition's cell. The top's own four gate shapes lie at x = 1,680.5 um, y = 1,138.5 um and at
x = 1,945.5 um, y = 1,955.0 um, at ratios of 200.6 (release 1.0: one at 205.9). Sign-off's antenna check and the
kit's deck pass all of them. The partition's run took 411 s and the top's 1,100 s.

In the partition's database the SRAM's inputs nearest those gates, in the macro's bottom edge at y = 675.15 um,
are ``A_ADDR[6]`` (x = 401.23 um) and ``A_ADDR[5]`` (x = 422.65 um). Both nets run from placement buffers
(``place6642``, ``place6641``) and reach Metal5, as does ``A_ADDR[3]`` (x = 420.10 um), while the SRAM's other
inputs there stay at or below Metal4. The gates were not traced to the pins, so the pairing rests on position
alone.

``make liberty-view`` timed every partition pin as the top's sign-off times it, on the partition's Liberty view,
beside flat timing with the kit's cell Liberty and with the platform's. Its bad inputs were each rejected, and it
ended in error, as it does while the view reads kinder::

    setup: view kinder by more than 5 ps on 1520 of 1920, most +1.330 ns at u_antenna0/radio_rst_n func slow
    hold: view kinder by more than 5 ps on 810 of 1920, most +0.100 ns at u_antenna0/cfg_data[26] func slow
    LIBERTY VIEW KINDER: 2330 figures read kinder on the view than in flat timing by more than 5 ps

Those are the platform-library figures. Apart from the reset's crossing bound, the view reads setup up to 0.409 ns
kinder (``scan_in[2]`` of ``u_antenna3``, func, fast corner) and hold up to 0.100 ns (``cfg_data``); outputs agree
within 32 ps. Flat timing passes every pin. On the platform's cell Liberty, flat timing also reads the worst hold
at +0.032 ns at the fast corner and the worst setup at +0.587 ns at the slow one, as sign-off does.

``make module-sizes`` wrote ``doc/module_sizes.rst`` from this build (4 x 21,523 + 36,359 = 122,451 cells as
placed), and ``make budget-table RUN_NAME=release-1.1-3`` wrote ``doc/budget.rst`` again to name this run, with the
same figures as the first write. ``make pictures`` made the pictures ``runs/ackdet_gated_route.png``,
``runs/ackdet_gated_clock_tree.png`` and ``runs/ackdet_antenna_gated_route.png``.

Open and not run
----------------

The top's mean clock arrival over all its registers, from which its port budgets count, is 4.285 ns at the slow
corner against release 1.0's 3.975 ns, 0.31 ns later. An OpenSTA session on sign-off's netlist, parasitics and
constraints at the slow corner listed the late arrival at every register: about 1,250 registers at 3.9 to 4.3 ns
and about 5,050 at 4.4 to 4.8 ns, close to the top's 4,821 gated flops, which carry the mean. The registers were
not sorted by gate. The 94 port
registers with RTL names among the 126 that the flow traces arrive at 3.977 ns on average (late arrival over the
derate of 1.05, which gives 4.284 ns for the mean of all registers), within 3.930 to 4.282 ns. That is about where
release 1.0's mean lay, but release 1.0's port registers were not recorded apart from its mean and its skew of
0.138 ns, nor its arrival at the fast corner, so G1 at the top is not shown either way. The links' and boundary
scan chains' hold at the fast corner reads +0.122 ns and +0.136 ns in flat timing. Flat timing on the trial clock trees before the outline was frozen was
not run in this release.
