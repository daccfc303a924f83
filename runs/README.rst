Runs
====

One row per run that reached a stage, newest last. Slack is at the slow corner for setup and the fast corner for
hold, from the flow's own report unless the row says signoff. Cells are standard cells as placed, other than fill,
decap and antenna cells. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place-1
     - 2a9acf3
     - ``ackdet_antenna``
     - detailed placement
     - -0.44
     - -29.47
     - -0.79 (before the tree)
     -
     -
     - 22,842
     - 1,282,000 (die)
   * - place-1
     - 2a9acf3
     - ``ackdet``
     - detailed placement
     - -0.88
     - -61.34
     - -0.40 (before the tree)
     -
     -
     - 36,284
     - 7,207,000 (die)
   * - route-1
     - 923d029
     - ``ackdet_antenna``
     - GDS
     - +0.33
     - 0.00
     - +0.04
     - 0
     - 0
     - 24,155
     - 1,368,954 (die)
   * - signoff-antenna-1
     - 923d029
     - ``ackdet_antenna``
     - whole signoff run
     - +0.178 (signoff)
     - 0.00
     - +0.050 (signoff)
     - 0
     - 0 (kit deck)
     - 24,164
     - 1,368,954 (die)
   * - route-2
     - bb58396
     - ``ackdet_antenna``
     - GDS and views
     - +0.92
     - 0.00
     - +0.02
     - 0
     - 0
     - 24,068
     - 1,368,954 (die)
   * - signoff-antenna-2
     - 3822260
     - ``ackdet_antenna``
     - whole signoff run
     - +0.835 (signoff)
     - 0.00
     - +0.032 (signoff)
     - 0
     - 0 (kit deck)
     - 24,068
     - 1,368,954 (die)
   * - place-2
     - 3822260
     - ``ackdet``
     - detailed placement
     - +0.20
     - 0.00
     - -0.57 (before the tree)
     -
     -
     - 35,669
     - 7,946,000 (die)
   * - route-top-1
     - 3822260
     - ``ackdet``
     - GDS
     - -0.29
     - -1.05
     - -0.74
     - 0
     - 0
     - 38,117
     - 7,946,000 (die)
   * - signoff-top-1
     - 3822260
     - ``ackdet``
     - whole signoff run
     - -0.753 (signoff)
     - -4.61
     - -0.658 (signoff)
     - 0
     - see record
     - 38,117
     - 7,946,000 (die)
   * - signoff-antenna-3
     - 9fd1a29
     - ``ackdet_antenna``
     - SIGNOFF PASS
     - +0.835 (signoff)
     - 0.00
     - +0.032 (signoff)
     - 0
     - 0 (kit deck)
     - 24,068
     - 1,368,954 (die)
   * - route-top-2
     - 96551c5
     - ``ackdet``
     - GDS
     - +0.36
     - 0.00
     - -0.24 (slow)
     - 0
     - 0
     - 38,670
     - 7,946,000 (die)
   * - signoff-top-2
     - 96551c5
     - ``ackdet``
     - layout and timing groups
     - -0.253 (signoff)
     - -1.06
     - -0.159 (signoff, slow)
     - 0
     - not run
     - 38,670
     - 7,946,000 (die)
   * - route-top-3
     - 4b3beae
     - ``ackdet``
     - GDS
     - -1.341 (extracted)
     - -2.46
     - -0.112 (extracted)
     - 0
     - 0
     -
     - 7,946,000 (die)
   * - eco-top-1
     - 4b3beae
     - ``ackdet``
     - stopped in detailed routing (DRT-0206)
     - -0.154 (repair estimate)
     -
     -
     -
     -
     -
     -
   * - top-func-1
     - f33e6ee
     - ``ackdet``
     - lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
   * - signoff-antenna-4
     - c055153
     - ``ackdet_antenna``
     - whole signoff run, clean build
     - +1.001 (signoff)
     - 0.00
     - -0.012 (signoff, slow)
     - 0
     - see record
     - 24,055
     - 1,368,954 (die)
   * - signoff-antenna-5
     - 4b4d861
     - ``ackdet_antenna``
     - SIGNOFF PASS, clean build
     - +0.843 (signoff)
     - 0.00
     - +0.070 (signoff)
     - 0
     - 0 (kit deck)
     - see record
     - 1,368,954 (die)
   * - signoff-top-3
     - 4b4d861
     - ``ackdet``
     - whole signoff run, clean build
     - -0.060 (signoff)
     - -0.09
     - +0.071 (signoff)
     - 0
     - 0 (kit deck, no extra rules)
     - 45,457
     - 7,946,000 (die)
   * - signoff-antenna-6
     - 14844d3
     - ``ackdet_antenna``
     - SIGNOFF PASS, rebuilt from the same inputs as signoff-antenna-5
     - +0.640 (signoff)
     - 0.00
     - +0.066 (signoff)
     - 0
     - 0 (kit deck)
     - 24,131
     - 1,368,954 (die)
   * - signoff-top-4
     - 14844d3
     - ``ackdet``
     - whole signoff run
     - -0.018 (signoff)
     - -0.02
     - +0.040 (signoff)
     - 0
     - 0 (kit deck, no extra rules)
     - 45,188
     - 7,946,000 (die)
   * - signoff-top-5
     - 5c971c7
     - ``ackdet``
     - SIGNOFF PASS, late-leaf branch in the tree
     - +0.394 (signoff)
     - 0.00
     - +0.158 (signoff)
     - 0
     - 0 (kit deck, no extra rules)
     - 45,092
     - 7,946,000 (die)
   * - clean-2
     - 21ce247
     - ``ackdet_antenna``
     - whole signoff run, clean checkout in another folder; fails the record only
     - +0.885 (signoff)
     - 0.00
     - +0.081 (signoff)
     - 0
     - 0 (kit deck)
     - see record
     - 1,368,954 (die)
   * - clean-2
     - 21ce247
     - ``ackdet``
     - whole signoff run on the clone's partition; fails drc, lvs, levels, record
     - +0.327 (signoff)
     - 0.00
     - +0.165 (signoff)
     - 0
     - 12,288 (metal1_pin_Offgrid)
     - see record
     - 7,946,000 (die)
   * - signoff-antenna-7
     - 299dbe5
     - ``ackdet_antenna``
     - SIGNOFF PASS, revised budgets, scan swap by name
     - +0.957 (signoff)
     - 0.00
     - +0.081 (signoff)
     - 0
     - 0 (kit deck)
     - 24,081 (final layout)
     - 1,368,954 (die)
   * - signoff-top-6
     - 299dbe5
     - ``ackdet``
     - whole signoff run; fails one setup endpoint
     - -0.387 (signoff)
     - -0.39
     - +0.155 (signoff)
     - 0
     - 0 (kit deck, no extra rules)
     - 44,422 (final layout)
     - 7,946,000 (die)
   * - eco-3
     - 299dbe5
     - ``ackdet``
     - ECO on the routed top; detailed route stopped (DRT-0206), not kept
     - -0.388 (extracted, before the ECO)
     -
     - +0.153 (extracted)
     -
     - 333,763 (router, third iteration)
     -
     -
   * - signoff-top-7
     - b9a27c4
     - ``ackdet``
     - SIGNOFF PASS, estimates scaled by corner, setup margin 0.4 ns
     - +0.692 (signoff)
     - 0.00
     - +0.153 (signoff)
     - 0
     - 0 (kit deck, no extra rules)
     - 44,767 (final layout)
     - 7,946,000 (die)
   * - clean-3
     - 9dd8784
     - both
     - SIGNOFF PASS at both levels, clean checkout in another folder; record check passed
     - +0.957 / +0.692 (signoff)
     - 0.00
     - +0.081 / +0.153 (signoff)
     - 0
     - 0 (kit deck)
     - as signoff-antenna-7 and signoff-top-7
     - as signoff-antenna-7 and signoff-top-7
   * - signoff-antenna-8
     - 161cbfd
     - ``ackdet_antenna``
     - SIGNOFF PASS with the tenth bench run (rewrite) and the corrected model
     - +0.957 (signoff)
     - 0.00
     - +0.081 (signoff)
     - 0
     - 0 (kit deck)
     - as signoff-antenna-7
     - as signoff-antenna-7
   * - signoff-top-8
     - 161cbfd
     - ``ackdet``
     - SIGNOFF PASS with the tenth bench run (rewrite) and the corrected model
     - +0.692 (signoff)
     - 0.00
     - +0.153 (signoff)
     - 0
     - 0 (kit deck)
     - as signoff-top-7
     - as signoff-top-7
   * - eco-4
     - b36aeff
     - ``ackdet``
     - ECO round on signoff-top-7 (no edit needed), every wire laid again from the kept guides, to GDS
     - +0.84 (flow report)
     - 0.00
     - +0.153 (sign-off parasitics, before the round)
     - 0
     - 0 (router)
     - 44,767 (final layout)
     - 7,946,000 (die)
   * - eco-4 sign-off
     - b36aeff
     - ``ackdet``
     - SIGNOFF PASS of the ECO layout (31 checks)
     - +0.758 (signoff)
     - 0.00
     - +0.167 (signoff)
     - 0
     - 0 (kit deck)
     - 44,767 (final layout)
     - 7,946,000 (die)
   * - eco-5
     - ab365d8
     - ``ackdet``
     - ECO round with edits (setup margin 0.9 ns: 8 cells resized, 6 pin swaps), routed, SIGNOFF PASS (31 checks)
     - +0.738 (signoff)
     - 0.00
     - +0.167 (signoff)
     - 0
     - 0 (kit deck)
     - 44,767 (final layout)
     - 7,946,000 (die)
   * - eco-6
     - 684279d
     - ``ackdet``
     - ECO round with hold repair forced (margin 0.25 ns: 4,548 hold buffers on routed nets), routed, sign-off passes every check but the record against the flow's layout
     - +0.507 (signoff)
     - 0.00
     - +0.201 (signoff)
     - 0
     - 0 (kit deck)
     - 44,767 + 4,548 hold buffers
     - 7,946,000 (die)
   * - release-1
     - 1021a13 (``v1.0``)
     - ``ackdet_antenna``
     - clean checkout to GDS and views by ``make -j2 signoff``, SIGNOFF PASS (28 checks) and under ``--release`` (29 checks)
     - +0.957 (signoff)
     - 0.00
     - +0.081 (signoff)
     - 0
     - 0 (kit deck)
     - 24,081 (final layout)
     - 1,368,954 (die)
   * - release-1
     - 1021a13 (``v1.0``)
     - ``ackdet``
     - clean checkout to GDS by ``make -j2 signoff``, SIGNOFF PASS (29 checks) and under ``--release`` (30 checks), project scripts pass, views written and read back
     - +0.692 (signoff)
     - 0.00
     - +0.153 (signoff)
     - 0
     - 0 (kit deck)
     - 44,767 (final layout)
     - 7,946,049 (die)
   * - antenna-strict
     - f6a2404
     - both
     - strict antenna reading of release-1's GDS: partition none, top one gate (205.9 against 200)
     - as release-1
     - 0.00
     - as release-1
     - 0
     - 0 (kit deck); 1 gate (strict reading)
     - 24,081 / 44,767 (final layouts)
     - as release-1
   * - sramdiode
     - f6a2404 (``SRAM_INPUT_DIODES=1``)
     - ``ackdet``
     - from release-1's clock tree with 146 SRAM input diodes, to GDS and sign-off; every check passes but the record
     - +0.419 (signoff)
     - 0.00
     - +0.169 (signoff)
     - 0
     - 0 (kit deck); 2 gates (strict reading)
     - 44,807 (final layout)
     - 7,946,049 (die)
   * - ant2
     - f6a2404 (all three antenna settings on)
     - ``ackdet``
     - as sramdiode, with 128 input-pin diodes and a post-route repair margin of 10%; every check passes but the record; not kept
     - +0.539 (signoff)
     - 0.00
     - +0.172 (signoff)
     - 0
     - 0 (kit deck); 1 gate (strict reading)
     - 44,777 (final layout)
     - 7,946,049 (die)
   * - antenna-strict rebuild
     - f6a2404
     - both
     - partition and top from global route with the antenna settings off: databases equal to release-1's but the top's global-route database
     - as release-1
     - 0.00
     - as release-1
     - 0
     - as release-1
     - as release-1
     - as release-1
   * - handoff-2
     - b1ff3f6
     - both
     - hand-off views written again (SDC per mode and corner, netlist with diodes, LEF antenna areas) and read back: equal to sign-off in every mode and corner
     - +0.957 / +0.692 (views)
     - 0.00
     - +0.081 / +0.153 (views)
     - -
     - -
     - as release-1
     - as release-1
   * - gate
     - dfd38aa
     - ``ackdet_antenna``
     - the gated partition to GDS in the working build, placed at 52.4% in its derived outline (record outline-2); sign-off failed only the record check and one clock buffer over the fanout limit of 8
     - +1.282 (signoff)
     - 0.00
     - +0.035 (signoff)
     - 0
     - 0
     - 21,275 (final layout)
     - 1,307,010 (die)
   * - release-1.1
     - 297d7ed
     - ``ackdet_antenna``
     - clean checkout, ``make -j2 signoff``: SIGNOFF PASS and PASS under ``--release``, goals met (record release-1.1)
     - +1.111 (signoff)
     - 0.00
     - +0.055 (signoff)
     - 0
     - 0
     - 21,259 (sign-off's count)
     - 1,307,010 (die)
   * - release-1.1
     - 297d7ed
     - ``ackdet``
     - clean checkout: stopped in global route, where hold repair made no progress from iteration 600 to 790 (record release-1.1)
     - -2.43 (flow, clock tree stage)
     - -29.77
     - -0.304 (global route)
     -
     -
     - 36,487 (clock tree stage)
     - 7,613,578 (die)
   * - top-trunk
     - 1731ed6
     - ``ackdet``
     - variant ``trunk`` to global route with the channels closed while the tree is built: no overflow, repair finished (record top-trunk)
     - +0.28 (global route)
     - 0.00
     - +0.17 (global route)
     - 0
     -
     - 36,248 (clock tree stage)
     - 7,613,578 (die)
   * - partition-g1
     - 96b7901
     - ``ackdet_antenna``
     - variant ``g1`` in the working build, without the balancing delay ahead of the register tree: SIGNOFF PASS, port registers within G1 (record partition-g1)
     - +1.074 (signoff)
     - 0.00
     - +0.037 (signoff)
     - 0
     - 0
     - 21,284 (sign-off's count)
     - 1,307,010 (die)
   * - gated-top-1
     - 1731ed6
     - ``ackdet``
     - clean checkout to GDS and sign-off: SIGNOFF FAIL on gatesim, equiv, rtl and clocks; goals met (record gated-top-1)
     - +0.590 (signoff)
     - 0.00
     - +0.037 (signoff)
     - 0
     - 0
     - 37,157 (sign-off's count)
     - 7,613,578 (die)
   * - release-1.1-2
     - 9481743, top from 7114eed
     - ``ackdet_antenna``
     - clean checkout, ``make -j2 signoff``: SIGNOFF PASS, goals met, port registers within G1 (record release-1.1-2)
     - +1.462 (signoff)
     - 0.00
     - +0.031 (signoff)
     - 0
     - 0
     - 21,537 (sign-off's count)
     - 1,307,010 (die)
   * - release-1.1-2
     - 7114eed
     - ``ackdet``
     - clean checkout: stopped in the clock tree stage, where hold repair stalled on one scan input and ran out of buffers (RSZ-0060) (record release-1.1-2)
     - -
     -
     - -0.122 (clock tree stage)
     -
     -
     -
     - 7,613,578 (die)
   * - release-1.1-2, top second pass
     - 6c870fb
     - ``ackdet``
     - clock tree stage converged with delay cells at the scan inputs; global route stopped on 2 overflows beside ``u_antenna0`` (GRT-0116) (record release-1.1-2)
     - +0.389 (flow, clock tree stage)
     - 0.00
     - +0.200 (clock tree stage)
     - 2
     -
     - 36,758 (clock tree stage)
     - 7,613,578 (die)
   * - top-scan-delay
     - 6c870fb, variants thr0 and thr10
     - ``ackdet``
     - clock tree stage and global route on release-1.1-2's placement, delay cells only below 0 ns and 0.1 ns of scan-input hold: no overflow in either; thr10 taken into b252a6e (record top-scan-delay)
     - +0.330 (flow, global route, thr10)
     - 0.00
     - +0.198 (global route, thr10)
     - 0
     -
     - 36,869 instances (global route, thr10)
     - 7,613,578 (die)
   * - release-1.1-3
     - b252a6e (started at ae73772)
     - ``ackdet_antenna``
     - clean checkout, ``make -j2 signoff``: SIGNOFF PASS, also under ``--release``, goals met (record release-1.1-3)
     - +1.462 (signoff)
     - 0.00
     - +0.031 (signoff)
     - 0
     - 0
     - 21,537 (sign-off's count)
     - 1,307,010 (die)
   * - release-1.1-3
     - b252a6e
     - ``ackdet``
     - clean checkout, ``make -j2 signoff``: SIGNOFF PASS, also under ``--release``, goals met, flat timing met, hand-off read back (record release-1.1-3)
     - +0.587 (signoff)
     - 0.00
     - +0.075 (signoff)
     - 0
     - 0
     - 36,991 (sign-off's count)
     - 7,613,578 (die)
   * - release-1.1-3, second clone
     - 97aeca5 (tag ``v1.1``)
     - both levels
     - uninterrupted clean checkout, ``make -j2 signoff``: SIGNOFF PASS at both levels, every figure equal to release-1.1-3's, checkout left unchanged (record release-1.1-3)
     - +1.462, +0.587 (signoff)
     - 0.00
     - +0.031, +0.075 (signoff)
     - 0
     - 0
     - 21,537 and 36,991 (sign-off's count)
     - 1,307,010 and 7,613,578 (die)
   * - pn-restart-1
     - d4bb746, 33011cb
     - ``ackdet_antenna``
     - sign-off: FAIL on mutants (83.3%, two survivors in the inserted zero's logic) and record (record pn-restart-1)
     - +1.276 (signoff)
     - 0.00
     - +0.070 (signoff)
     - 0
     - 0
     - 21,654 (sign-off's count)
     - 1,313,205 (die)
   * - pn-restart-1
     - d4bb746
     - ``ackdet``
     - global route: GRT-0116 at the mouth of the strip beside the keep-out (record pn-restart-1)
     -
     -
     -
     - 14
     -
     -
     -
   * - pn-restart-1, region adjustment
     - uncommitted trial
     - ``ackdet``
     - global route: GRT-0116, derated resources above the original ones (record pn-restart-1)
     -
     -
     -
     - 753
     -
     -
     -
   * - pn-restart-1, Metal2 0.55
     - 33011cb
     - ``ackdet``
     - sign-off: FAIL on one SRAM input's slew, 0.5954 ns against 0.5952 ns (record pn-restart-1)
     - +0.091 (signoff)
     - 0.00
     - +0.143 (signoff)
     - 0
     - 0
     - 38,009 (sign-off's count)
     - 7,646,825 (die)
   * - pn-restart-2
     - 39b2177 (top), 0cfb7e6 (bench)
     - both levels
     - sign-off: SIGNOFF PASS at both levels, every project script passed (record pn-restart-2)
     - +1.276, +0.234 (signoff)
     - 0.00
     - +0.070, +0.117 (signoff)
     - 0
     - 0
     - 21,654 and 37,974 (sign-off's count)
     - 1,313,205 and 7,646,825 (die)
