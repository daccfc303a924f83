signoff-antenna-7, signoff-top-6 and top-7: one layout from every checkout, and the budget revised
====================================================================================================

A layout that depended on the checkout's folder
-----------------------------------------------

Run clean-2 had built a different partition in a clone of the same commit, from global placement on. The
synthesized databases of the two checkouts differed in 20,993 bytes although their netlists were equal. Dumping
both databases net by net showed the cause: the pins of five nets (the reset and scan-enable nets among them)
stood in another order. ``flow/scan_swap.tcl`` visited the flops as ``lsort [$block getInsts]``, which sorts the
database's object handles, and those name memory addresses; the scan flops were therefore created and connected
in an order that followed where the checkout's run had placed its objects in memory. The script now visits the
flops by name (commit 41f65f2).

With that change, synthesis and floorplan of the partition in the working checkout and in the clone
(``/var/cache/ackdet-clean``, another folder and path length) gave byte-equal ``1_synth.odb``, ``2_floorplan.odb``
and, after ``make antenna`` in both (run clean-3), byte-equal ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v``, Liberty views and abstract. The top built on them in both
checkouts (at commit b9a27c4) gave byte-equal ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_2_route.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def``. The global
route's database ``5_1_grt.odb`` differs (32 bytes longer in the clone) although the detailed route read from it
is equal; that difference was not examined. The SPEF and GDS files differ in their header dates.

The budget revision
-------------------

The first budgets (6.1 ns outside on every link port) were revised once from flat timing of signoff-top-5 with
signoff-antenna-6 (commit 299dbe5): each budget is the top's largest use of it in any instance plus 0.5 ns,
rounded up to 0.1 ns, where the top's use is the first budget plus the partition's own slack through the port
(scripts/port_slack.tcl) less the flat slack through the pin. The top used at most 1.702 ns of the link input
budget and 2.525 ns of the link output budget, so those became 2.3 and 3.1 ns; the scan ports in functional mode
(top's use 5.064 and 5.339 ns) got budgets of their own, 5.6 and 5.9 ns; the samples became 47.1 ns, since the
top's own 46 ns at its pins plus the wire to the partition came to 46.536 ns. ``doc/budget.rst`` gives the whole
derivation, and scripts/budget_table.py fails when a budget departs from the rule (CI step budget-rule, in which a
budget 0.1 ns off fails).

Partition: signoff-antenna-7
----------------------------

``make -j2 signoff SIGNOFF_ARGS=--record`` rebuilt both levels from synthesis at commit 299dbe5 (8 threads). The
partition's run ended in SIGNOFF PASS, 28 checks: setup +0.957 ns, hold +0.081 ns, cell area 392,756 um2,
33.7 mW, every mode and corner. Its mutants survived as before (the same draw): five survivors, two of them lost
resets and one a saturation constant that no batch reaches.

Top: signoff-top-6
------------------

The top's run passed 29 checks and failed one::

    fail setup/func/slow_1p08V_125C: -0.38747 ns (at least 0), g_link[2].u_result_receiver.read_index[0]$_DFFE_PN0P_/Q to u_combiner.s1_user[5]$_DFF_PN0_/D; 1 of 12891 endpoints miss, by 0.3875 ns in all

The flow had reported this layout at +0.30 ns at global route and +0.17 ns in its final report. The path is
weakly driven along its whole length::

    _22958_/Y (sg13g2_nor2_1)        129 fF   slew 1.65 ns   1.333 ns
    place19984 ... place19979        six sg13g2_buf_1 in a row, 0.45 to 0.91 ns each
    _33172_/Y (sg13g2_a21oi_1)       121 fF   slew 1.56 ns   1.274 ns
    _33197_/Y (sg13g2_o21ai_1)        40 fF   slew 0.62 ns   0.932 ns

Most of its delay is wire capacitance, which sign-off extracts at 1.12 times the kit's nominal value at the slow
corner, while the flow's estimates and its final report use the nominal value. Flat timing on these exports
showed the same path at -0.537 ns and two more endpoints at -0.06 and -0.02 ns (func, slow); hold was +0.121 ns
flat.

An ECO that did not route: eco-1 to eco-3
-----------------------------------------

A scripted ECO on the routed database was tried first. It extracted the routed top as sign-off does (worst setup
-0.388 ns, hold +0.153 ns, within 2 ps of sign-off), and ``repair_timing -setup`` resized four cells for +0.314 ns
on those parasitics. The router then could not take the database back:

- eco-1 and eco-2: ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1827.36, 0.42) end=(1826.88, 0.84),
  layer Metal2 on net cfg_ready``, on 1,362 nets whose wires hold a point with an extension (ports and SRAM pins
  off the routing grid): the router's reader joins that point to the start of the next path.
- eco-3, with those wires removed first: the first iteration ended with 335,060 violations, against 12,277 in
  the flow's own detailed route of the same top, and after three iterations the router stopped with
  ``[ERROR DRT-0206] checkConnectivity error`` on 5,611 nets.

The ECO script was not kept. The same correction went into the flow instead.

Top: top-7
----------

``flow/ackdet/corner_rc.tcl`` scales the platform's wire capacitance in the top's estimates by 1.12 at the slow
corner and 0.88 at the fast one, before the repair after the tree and before global routing, and the top's setup
margin rose from 0.3 to 0.4 ns (commit b9a27c4). On the tree of signoff-top-6, the scaling alone moved the
placement estimate's worst setup slack from +0.345 to -0.017 ns. The top was rebuilt from the tree.

Global route read the top at +0.40 ns (+0.30 before, on nominal capacitance) and the flow's final report at
+0.85 ns (+0.17 before). The repair after the tree added 282 hold buffers more than before, since the fast corner's
estimate now has less capacitance. The top's whole run, signoff-top-7, ended in SIGNOFF PASS, 30 checks::

    figures: ... cell_area_um2=8.2248e+05 wire_length_um=2.5919e+06 power_mw=200.11 period_ns=8.695 setup_slack_ns=0.69182 hold_slack_ns=0.15295 ...
    SIGNOFF PASS ackdet: 30 passed; not applicable: frozen, rebuilt, faults, record

Port skew 0.138 ns at the slow corner (limit 0.5), static drop 0.458% on VSS, mutants 26 of 30 and 18 of 20 in
control logic, coverage 99.2% of lines and 97.1% of branches. ``runs/signoff.csv`` was written by these two runs
(``make -j2 signoff SIGNOFF_ARGS=--record``, which ran the partition's sign-off again, with the same figures).

.. list-table::
   :header-rows: 1

   * - Figure (signoff, worst corner)
     - signoff-top-6
     - signoff-top-7
   * - setup slack
     - -0.387 ns (1 endpoint)
     - +0.692 ns
   * - hold slack
     - +0.155 ns
     - +0.153 ns
   * - port skew (limit 0.5 ns)
     - not reached
     - 0.138 ns
   * - cell area
     - 816,894 um2
     - 822,480 um2
   * - power
     - 200.1 mW
     - 200.1 mW

Flat timing and the project's scripts on signoff-top-7 and signoff-antenna-7
-----------------------------------------------------------------------------

Every loaded net annotated, both modes, both corners::

    flat func slow setup: WNS 0.529 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.075 ns, TNS 0.000 ns
    flat shift slow setup: WNS 4.655 ns, TNS 0.000 ns
    flat shift fast hold: WNS 0.075 ns, TNS 0.000 ns

The budget table's after column was written from these results; the worst flat setup slack through a link pin is
now 4.625 ns (``res_valid`` from ``u_antenna1``), and the partition alone keeps at least 0.947 ns through every
port against the revised budgets (``scan_out`` in functional mode; 4.444 ns or more through the link ports). Scan shift passed through all 24 chains (and its cut chain failed), the
floorplan checks passed, the four-state simulation passed (and its undriven resets failed), and the cells as
placed in the final layouts, clock tree and buffers included, were 4 x 24,081 + 44,767 = 141,091. Static drop across both levels: 0.082% on VDD,
0.495% on VSS, against 3%.

The layout pictures (``runs/ackdet_route.png``, ``runs/ackdet_antenna_route.png``) and the top's clock tree
(``runs/ackdet_clock_tree.png``, slow corner, after the tree) are of these layouts.

Clean checkout: clean-3
-----------------------

The clone in ``/var/cache/ackdet-clean`` started this pass with an empty build folder and built every result from
its own checkout: ``make antenna`` at commit 299dbe5, ``make top`` at 299dbe5 and again at b9a27c4 (the scaled
estimates), then ``make -j2 signoff`` at commit 9dd8784, which found every flow result up to date and ran both
sign-off runs without ``--record``, against the committed ``runs/signoff.csv``, and the project's scripts::

    SIGNOFF PASS ackdet_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ackdet: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both runs passed the record check, and their figures lines equal those of signoff-antenna-7 and signoff-top-7
character for character. The lock is not applicable there because that folder has no locked limits beside it;
in the working checkout it passed. Flat timing gave the same +0.529 ns setup and +0.075 ns hold, scan shift,
floorplan and four-state checks passed, and ``doc/budget.rst`` came out equal apart from the dates of its
results. The top's DRC passed: the 12,288 Metal1 pin off-grid markers of clean-2 inside ``u_antenna0`` are not
there. They came with a partition whose own run had not passed, which the top then does not take as clean; that
is the likely reading, and it was not examined further.
