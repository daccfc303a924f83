signoff-antenna-8, signoff-top-8 and eco-4: the reference side, proofs of the survivors, and an ECO round
=========================================================================================================

No RTL or layout changed in these runs. The bench gained a tenth run, the model and the case generator were
corrected, three surviving mutants were proved equivalent, and the top was taken once through the new ECO stage.

The reference side
------------------

A case of dense finger rewrites, ``rewrite``, failed on the design as written when generated with the committed
model and generator (commit b20a5fa)::

    BENCH FAIL configuration word 560 not taken by sample 1912 (cycle 17613, sample 1913, epoch 0)

The generator gave a write no allowance for a finger that a lane holds, although the specification makes such a
write wait, and the packets behind it with it. With that allowance alone, the model's result count was too low::

    BENCH FAIL user 0 group 0 result count 100, expected 75 to 93 (cycle 42465, sample 4614, epoch 0)

The model stopped a finger's results at its first optional batch, and it timed each batch from its own due age
only, although a batch comes due only after the one before it is stored. Both were corrected, as the verification
chapter describes under timing windows (commit 2febf42), and ``rewrite`` passes. The wider windows changed the
thresholds of some users in ``workload`` and ``burst``; ``workload`` now has 125 expected decisions, 118 of them
required (115 and 110 before). The ten runs take 13.4 s (top) and 13.6 s (partition) of simulation together.

Sign-off of both levels
-----------------------

``make -j2 signoff SIGNOFF_ARGS=--record``, with the sources of commit 161cbfd, found every flow result up to
date and ran both levels with the new bench, gate-level simulation of all ten runs included::

    SIGNOFF PASS ackdet_antenna: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ackdet: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure is that of signoff-antenna-7 and signoff-top-7 but the top's power, 200.05 mW from the new
``workload`` (200.11 mW before); ``runs/signoff.csv`` was rewritten by these runs. Mutants stayed at 28 of 30 and
17 of 20 (partition) and 26 of 30 and 18 of 20 (top), and coverage at 98.7% and 96.3% (partition) and 99.2% and
97.1% (top). Flat timing gave the same +0.529 ns setup and +0.075 ns hold; scan shift, floorplan, target and
four-state checks passed, and their bad inputs failed.

Survivors
---------

No new case caught a survivor. A case of about 1,000 disable and enable rewrites met the scheduler's read four
times and passed both with and without ``context_port.sv:149`` stuck, because the lane checks the context word
again when it loads the finger. The other survivors are unreachable or cleared during reset, as the verification
chapter argues. ``make proofs`` proves three of them equivalent in SymbiYosys (commit 373834a)::

    FORMAL PASS decision_queue proof, proved in 27 s
    FORMAL PASS sram_64x64 proof, proved in 2 s
    FORMAL PASS lane_post proof, proved in 5 s
    FORMAL PASS lane_post environment, proved in 1 s
    FORMAL PASS lane_post context, proved in 0 s

The claim written for ``lane_post.sv:96`` was not exact: the mutant shows the previous estimate in the cycle of
step 1, which the proof found and which ``finger_lane`` never reads. ``make proofs-bad`` gives a trace for each
non-equivalent mutant of the same lines (steps 4, 2, 2, 79 and 4).

ECO round: eco-4
----------------

``make eco-top`` ran the new ECO stage on the routed top of signoff-top-7. It read the sign-off parasitics and
found the same slacks as sign-off, so the repair changed nothing::

    eco: before the edits, worst setup slack 0.692 ns, worst hold slack 0.153 ns
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 0 cells new or resized, 0 removed, 45415 held in place
    eco: wires of 44939 nets removed

The earlier attempts (eco-1 to eco-3, record signoff-7) kept the routed wires, and the router either misread them
(DRT-1010) or, with 1,362 nets cleared, laid new wires beside the old ones (335,060 violations in its first pass).
Here every signal wire was removed and the guides kept, and the flow's route stage converged as it does in the
flow:

.. list-table::
   :header-rows: 1

   * - Detailed route of the top
     - first pass
     - passes to zero
     - antenna rounds
     - route stage
   * - flow (top-7)
     - 11,932 violations
     - 7
     - 2 (54 and 7 nets)
     - 21 min
   * - eco-4
     - 12,442 violations
     - 5
     - 3 (19, 2 and 1 nets)
     - 17.5 min

The flow's final report of the ECO layout reads +0.84 ns setup (+0.85 ns on top-7) with no DRC marker from the
router. Its sign-off (``signoff run signoff/ackdet.toml -D variant=eco``, after signoff-antenna-8 had ended)::

    SIGNOFF PASS ackdet: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, worst corner)
     - signoff-top-8 (flow)
     - eco-4 (ECO round, no edit)
   * - setup slack
     - +0.692 ns
     - +0.758 ns
   * - hold slack
     - +0.153 ns
     - +0.167 ns
   * - cell area
     - 822,480 um2
     - 822,670 um2 (35 more antenna diodes)
   * - wire length
     - 2,591,896 um
     - 2,590,700 um
   * - power
     - 200.05 mW
     - 200.07 mW

The new route is as good as the flow's. The delivered layout stays the flow's own, since the round made no edit.

The ECO layout's first sign-off ran while signoff-antenna-8 was rewriting the partition's report, so the top could
not take the partition as signed off. It then failed LVS (``nothing shows that this macro is clean``) and checked
the partition's GDS inside, where DRC found the 12,288 Metal1 pin off-grid markers of clean-2 again::

    fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: ...' at (1613.94, 3520.94) in ackdet, ...

Reading the GDS at the first marker places it inside a kit SRAM of ``u_antenna0``: the SRAM's cell
``RM_IHPSG13_1P_BLDRV`` draws a Metal1 pin box from (0.001, 3.9) to (0.601, 4.5) um, off the 5 nm grid. A count
over the kit's own GDS files finds 667 Metal1 pin shapes off the grid in the 256x64 macro, 795 in the 512x64 and
571 in the 64x64; how the deck turns these into 12,288 markers was not worked out. The partition's own run leaves
those macros unchecked as the kit's, and so does the top when the partition has passed. That run was stopped and the top's sign-off of the ECO layout was run again after
signoff-antenna-8 had ended.

ECO round with edits: eco-5
---------------------------

eco-4 had nothing to repair, so the round's edit path was run once more with a setup margin of 0.9 ns
(``make eco-top ECO_VARIANT=eco-setup ECO_SETUP_MARGIN=0.9``), which makes the repair work on the top's 18 paths
under +0.9 ns. Its first attempt stopped in the repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _32916_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32918_/Y' and net '_14863_' at grid
    (1904400, 1292400): found route to 1 pins, expected 3

The buffering moves rebuild a net from its global route, and the kept guides reached only one of the net's three
pins. Taking the placement as the estimate's source instead stopped the repair as well
(``[ERROR EST-0104] inconsistent parasitics state``, with the sign-off SPEF read). The top's ECO edits now size
and swap pins only (commit ab365d8)::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove
    final |       0 |       8 |        0 |      0 |     6 |    +0.0% |    0.900 | ...
    eco: after the edits, worst setup slack 0.900 ns, worst hold slack 0.153 ns (changed nets estimated)
    eco: 8 cells new or resized, 0 removed, 45407 held in place

Eight cells were resized and six had their pins swapped; legalizing moved them 1.4 um at most. The route stage
converged as in eco-4 (12,425 violations in the first pass, zero after the antenna rounds, 18 min).

Its sign-off passed as well (``-D variant=eco-setup``)::

    SIGNOFF PASS ackdet: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Worst setup paths (sign-off, func, slow)
     - signoff-top-8
     - eco-4 (no edit)
     - eco-5 (edits to +0.9 ns)
   * - ``u_combiner.s1_soft_ack[11]``
     - +0.692 ns
     - above +0.76 ns
     - above +0.77 ns
   * - worst of the decision-port paths (``dec_ready`` to ``u_decision_queue``)
     - +0.755 ns
     - +0.758 ns
     - +0.738 ns (``count[7]``)
   * - hold
     - +0.153 ns
     - +0.167 ns
     - +0.167 ns

The sized paths kept their gain, but the new route alone moves other paths by a few tens of picoseconds either
way, so the worst slack after the round (+0.738 ns) is below the +0.900 ns that the repair reached on the old
route's parasitics. A round meant to close a miss therefore needs a margin of about 0.1 ns over the target.
The hold repair of the round found nothing to repair in either run, so its path through a new buffer is not yet
exercised; it may meet the same limit as setup buffering did. The delivered layout stays the flow's own.
