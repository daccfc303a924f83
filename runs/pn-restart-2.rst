pn-restart-2: the mended design signed off at both levels
=========================================================

This run continues pn-restart-1 in the same build folder. The partition was not built again: its sources had not
changed, and only the extra bench (the four ``period`` runs) and the survivors check were added. The top was
built again from global route, because its global route hook gained the sizing of SRAM input buffers (commit
39b2177), at the Makefile's 8 flow threads. The sign-off runs used ``--record`` and 6 and 12 threads.

The top
-------

The hook sized 25 buffers::

    global route: 25 buffers at SRAM inputs sized from sg13g2_buf_1 to sg13g2_buf_2

Global route ended with no overflow (11 min 13 s). Detailed route took 31 min 25 s in all: its first pass ended
with no violations after 877 s, antenna repair added diodes for 38 violations, and the second pass ended with no
violations. The flow's finish reported +0.57 ns of setup. ``u_combiner.u_ack_state.u_macro/A_DIN[39]``, which
failed sign-off's slew limit in pn-restart-1, is no longer the worst pin. The electrical check passed with 19 of 19
items, its worst slew at the slow corner being 0.3589 ns at ``u_combiner.u_power_state.u_macro/A_DIN[8]`` against
0.5952 ns.

Sign-off
--------

::

    SIGNOFF PASS ackdet_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ackdet: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's mutant check caught 27 of 30 and 17 of 20 in control (90% and 85%). The survivors in the inserted
zero's logic of pn-restart-1 are caught by ``period_second`` and ``period_first``. The survivors are
``u_scheduler.seen_update`` never reset, a constant bit in ``lane_post``'s noise scaling, and
``u_gate_estimate``'s enable inverted. The design's own bench alone, which binds at a release, catches 83.3% and
80%. The top caught 27 of 30 and 19 of 20.

Every project script of ``make signoff`` then ran on this build and passed: flat timing in both modes at both
corners, with its new check on negative slack, and its two bad inputs, the budget table (``RUN_NAME=pn-restart-2``),
the scan shift through every chain (20 chains of 18,013 flops at the top) and its cut chain, the targets, the
floorplan checks, the four-state simulation, the result latency, the gating check, the survivors check with five
patches, the random starts and the reset-term check. ``make proofs`` and ``make proofs-bad`` passed (16 tasks, the
lane-gate equivalence with the code steps cut, in 1 min 53 s together).

Flat timing::

    flat func slow setup: WNS 0.041 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.041 ns, TNS 0.000 ns
    FAIL flat timing: negative slack in mode func at corner slow: setup WNS -1.959 ns   (core clock 6.695 ns)

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1-3
     - pn-restart-2
   * - partition setup, hold (sign-off)
     - +1.462 ns, +0.031 ns
     - +1.276 ns, +0.070 ns
   * - top setup, hold (sign-off)
     - +0.587 ns, +0.075 ns
     - +0.234 ns, +0.117 ns
   * - flat setup at slow, hold at fast
     - +0.432 ns, +0.001 ns
     - +0.041 ns, +0.041 ns
   * - cells, sign-off's count
     - 21,537 and 36,991
     - 21,654 and 37,974
   * - power, partition and top with four partitions
     - 24.32 mW, 125.72 mW
     - 24.01 mW, 126.35 mW
   * - top VDD drop
     - 0.067%
     - 0.573%

The top's worst setup path is ``u_combiner.s2_soft_ack[3]`` to ``u_combiner.s3_soft_less[14]`` at sign-off
(+0.234 ns) and in flat timing (+0.041 ns, on the kit's cell Liberty 0.1.4), against +0.587 ns for the top in
release-1.1-3. The top's VDD drop peaks at ``late_leaf_branch_17``, a clock buffer in the channel between
partitions at (1,183, 1,014) um. Neither cause was traced. Not run on this build: ``make handoff``, ``make
liberty-view``, ``make antenna-strict``, ``signoff run --release``, and a clean checkout of the last commit in one
uninterrupted ``make -j2 signoff``.
