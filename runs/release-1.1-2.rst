release-1.1-2: the fixed RTL from a clean checkout; partition signed off, top stopped in the clock tree stage
=============================================================================================================

Commit 9481743 was cloned into an empty folder with its own empty build folder, and ``make -j2 signoff
SIGNOFF_ARGS=--record RUN_NAME=release-1.1`` started there at 23:31 UTC, at 8 flow threads and 6 for each sign-off
run. Before the top's stages began, the clone was brought to commit 7114eed, which changes only the top's clock
tree script (early port registers). The build carries the partition RTL with the reset term in every gated
group's enable, the packed decision queue, the partition flow without the balancing delay ahead of the register
tree (record partition-g1) and the top's clock tree fixes of record gated-top-1.

Partition
---------

Sign-off passed::

    SIGNOFF PASS ackdet_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release-1)
     - first 1.1 build (release-1.1)
     - release-1.1-2
   * - power at the typical corner
     - 33.75 mW
     - 24.27 mW
     - 24.32 mW (goal 27.0)
   * - power split: clock, flops, SRAMs, other logic
     - 12.94, 12.43, 6.59, 1.79 mW
     - 9.03, 7.24, 6.57, 1.43 mW
     - 9.06, 7.23, 6.58, 1.44 mW
   * - cells as placed, sign-off's count
     - 24,093
     - 21,259
     - 21,537 (goal 22,150)
   * - synthesized cells, cell area
     - 20,880, 392,756 um2
     - 17,272, 381,378 um2
     - 17,286, 384,341 um2
   * - setup, hold
     - +0.957 ns, +0.081 ns
     - +1.111 ns, +0.055 ns
     - +1.462 ns, +0.031 ns
   * - port-register arrival, slow and fast
     - 1.520 ns, 0.664 ns
     - 1.642 ns, 0.713 ns
     - 1.612 ns, 0.700 ns
   * - port-register skew, slow corner
     - 0.030 ns
     - 0.136 ns
     - 0.173 ns

The port registers arrive 0.092 ns later at the slow corner and 0.036 ns later at the fast corner than in release
1.0, within G1's 0.1 ns. ``signoff run --release`` on the same build passed as well::

    SIGNOFF PASS ackdet_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The strict antenna reading of this GDS (``scripts/antenna_strict.py``, as ``make antenna-strict`` runs it) found
markers, where the first 1.1 build's partition had none::

    ANTENNA STRICT FAIL: ackdet_antenna: 24 markers on 6 gate shapes (Ant.b_Metal4, Ant.b_Metal5,
    Ant.b_TopMetal1, Ant.b_TopMetal2), worst cumulative ratio 260.3

All six gate shapes lie inside the lane 0 sample buffer's SRAM (``g_lane[0].u_buffer.u_macro``, around x = 399 to
422 um, y = 710 to 721 um), behind input pins whose nets this layout routes. Sign-off's antenna check and the kit's
deck pass them. The pins were not traced further.

Top
---

The top's clock tree stage stopped in its first hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5903 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The repair started from 6,815 hold endpoints at -0.454 ns and reached -0.122 ns on
``u_combiner.u_power_state.read_data[8]$_DFF_P_/SCD`` by iteration 580, then added buffers elsewhere for 6,000
more iterations without moving it. The stage was run again on the same placement with the report added. The path
is a scan hop from ``u_combiner.older_power[8]``, clocked at 1.67 ns at the fast corner from the late-leaf branch,
to the SRAM wrapper's read data register, clocked about 0.5 ns later behind its gate, through the one delay cell
that the repair had placed (``hold17541``, 0.25 ns)::

    1.67 ^ u_combiner.older_power[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    1.80 v u_combiner.older_power[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    2.05 v hold17541/X (sg13g2_dlygate4sd3_1)
    2.05 v u_combiner.u_power_state.read_data[8]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
          -0.12   slack (VIOLATED)

The same stage on the placement of record gated-top-1, with this build's partition views, converged with 2,230
hold buffers, so the stall depends on which registers the scan chain joins, which the new placement changed.

Two further tries on the same placement were not committed. Delay cells placed ahead of the stage's repair on the
13 scan inputs whose hold was below -0.3 ns brought every hold path to +0.032 ns or better, but the repair then
stalled on ``u_combiner.u_power_state.read_data[2]$_DFF_P_/SCD`` at +0.032 ns against its 0.2 ns margin and ran
out of buffers in the same way (5,911 hold buffers). The same cells also given to every scan input of an SRAM
wrapper's read data register with hold below 0.25 ns found none at that point in the stage, and the run ended
alike. On the database of that try the path reads::

    1.878 ^ u_combiner.older_power[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.006 v u_combiner.older_power[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    2.255 v hold17543/X (sg13g2_dlygate4sd3_1)
    2.255 v u_combiner.u_power_state.read_data[2]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)

so the repair stops after the one delay cell of its own that drives the scan input. Why it places no further
delay there was not found. A step that gives such scan inputs their delay cells after the SRAM branches and before
the repair, inside the shared tree script, would rebuild the partition too, and was left for the next build. The top therefore has no layout
from this build, and ``make handoff``, flat timing, the strict antenna reading of the top and the release run were
not run.

Top, second pass
----------------

The top's clock tree script then gained a step that gives every scan input whose fast-corner hold is short of
0.25 ns delay cells of its own ahead of each hold repair of the stage (commit 6c870fb). The clone was brought to
that commit and ``make top`` ran again from the clock tree stage::

    cts: 5914 scan inputs get 6316 delay cells
    [INFO RSZ-0046] Found 1451 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 791 hold buffers.
    cts: 102 registers at the ports of core_clk, late clock arrival 4.251 to 4.814 ns, mean 4.574 ns
    cts: 122 scan inputs get 122 delay cells

The stage ended with hold at its 0.2 ns margin and setup on the placement estimate at +0.389 ns against the 0.4 ns
repair margin, and 36,758 cells as placed (36,248 in gated-top-1's stage). Global routing then ended with two
overflows and stopped::

    Metal2          142115         69780           49.10%             0 /  1 /  1
    Metal4          356544        134673           37.77%             0 /  1 /  1
    Total          1337695        338392           25.30%             0 /  2 /  2
    Error: global_route.tcl, 121 GRT-0116

Both lie in the gap beside ``u_antenna0`` just below the keep-out's corner (x = 1,699 to 1,764 um,
y = 2,614 to 2,621 um), among the nets of link 0's result receiver and the scan delay cells placed there. A rerun
with ``-allow_congestion`` given on the command line also rebuilt the partition's routing, because the setting
reaches both levels, and was stopped, since it could not finish before the end of this pass. The top therefore has
no routed layout from the fixed RTL.
