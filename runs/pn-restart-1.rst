pn-restart-1: the mended RTL through both levels, and what stopped it
=====================================================================

The RTL of commit d4bb746 mends two faults of release 1.1. The short PN steps now insert the zero after the run of
14 zeros, and after a core reset the scheduler finds no finger due until the buffer writer has written its first
word (specification, Code generators and Buffer writer). The partition's constraints changed only in comments.
This run built both levels from those sources in the project's own checkout, on an empty build folder, at the
Makefile's 8 flow threads and 6 for each sign-off run.

Partition
---------

The partition routed with no violations, and its flow reported +1.35 ns of setup at the finish. Its sign-off run
failed two checks::

    FAIL  mutants      1 of 2 items passed, 1470 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 3 (all): rtl/antenna/lane_code_step.sv:16: g_lane[1].u_lane.g_slot[0].u_context.u_step_pn_q.state_run stuck at 0
            note: survivor 20 (all): rtl/antenna/lane_code_step.sv:16: g_lane[0].u_lane.g_slot[1].u_context.u_step_pn_i.state[9] stuck at 0 in 'state[WIDTH-1:1] == '0', ...
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 1.2757, recorded as 1.4621 (within 0.174)
            fail synth_cells: 17664, recorded as 17286 (within 346)

The new draw put two of its 30 mutants into the inserted zero's logic. ``inserted`` runs one finger, which always
takes lane 0's slot 0 and crosses each inserted zero at one code step only, so mutants in the other three context
slots or at the other step survive. The four ``period`` runs (verification chapter) followed. Each covers about
half of the states at which a zero detect can fire, on fingers that run in all four slots, at one chip parity or
the other. ``make survivors`` applies both survivors to a copy of the RTL, and ``period_second`` and
``period_first`` fail on them. The record check fails because the RTL changed the figures. The next sign-off run
records them.

Top
---

Global route of the top stopped with GRT-0116::

    Metal2          142633         70356           49.33%             0 /  1 /  5
    Metal4          357923        135222           37.78%             0 /  1 /  6
    Metal5          492397         28854            5.86%             1 /  0 /  3
    Total          1344752        343460           25.54%             1 /  2 / 14

Every congested cell lies at x 1,663 to 1,786 um, y 2,606 to 2,635 um, the mouth of the 90 um strip between
``u_antenna0`` and the keep-out, through which the top's cells in the strip reach the rest. Their nets are link 0's
result receiver, its gated clock, scan nets with their delay cells, and one net that global route had pushed
into the keep-out, where the capacity is 0. The strip from 2,530 to 2,700 um held 490 cells over 70% of its area,
40 of them delay cells and 81 hold buffers. The clock tree stage gave 1,807 delay cells to 1,199 scan inputs,
against 1,494 in release-1.1-3.

A region adjustment of 0.15 on Metal2 to Metal5 over the strip (``set_global_routing_region_adjustment``) gave
derated resources three times the original ones (Metal2 -219.87% reduction) and 753 overflows, so it was dropped.
Metal2 derated by 0.55 at the top, in place of 0.65, routed globally with no overflow (commit 33011cb), with +0.28 ns
of setup on the estimate. Detailed routing then took 30 minutes and ended with no violations, and the flow's
finish reported +0.40 ns of setup.

The top's sign-off run then failed its electrical check, beside the level and record checks that follow from the
partition's::

    FAIL  electrical   17 of 19 items passed, 167 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_combiner.u_ack_state.u_macro/A_DIN[39] 0.5954 ns (at most 0.5952)

The pin's driver is ``place15266``, a ``sg13g2_buf_1`` behind three hold delay cells. The flow's extraction of
the routed layout reads 0.537 ns there, with 60 fF on the net, while global route's estimate had kept it below
0.25 ns, so no repair of the flow saw it. Its mutant check passed at 90.0% (27 of 30), so the period runs were
not needed at the top in this draw. Setup at sign-off was +0.091 ns, on ``u_combiner.s2_soft_ack[3]`` to
``u_combiner.s3_soft_less[14]``, against +0.587 ns in release-1.1-3.

An ECO in the top's detailed route hook, which extracted the routed nets, sized up each buffer at an SRAM input
over the slew target and routed again, was tried on this run's routed database. Its second ``detailed_route``
stopped on DRT-1010 (non-orthogonal wires of the first pass on four nets). The next run sizes every
``sg13g2_buf_1`` at an SRAM input up to ``sg13g2_buf_2`` before global route's repairs instead (25 buffers at the
two user-state SRAMs, commit 39b2177), and was built from global route on (record pn-restart-2).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off
     - Hold, sign-off
     - Cells, sign-off's count
     - Power
     - Failed checks
   * - partition
     - +1.276 ns
     - +0.070 ns
     - 21,654
     - 24.01 mW
     - mutants (83.3%), record
   * - top
     - +0.091 ns
     - +0.143 ns
     - 38,009
     - 126.35 mW
     - electrical (one SRAM pin 0.2 ps over), levels, record

The lane-gate equivalence proof (``make proofs``) ran past its 600 s time-out on this RTL, where the RTL before the
mend proved in 29 s. The miter now cuts the code steps (verification chapter, commit 93829c9).
