route-top-1 and signoff-top-1: first routed top and its first whole sign-off run
================================================================================

The top was placed (place-2), given its clock tree, routed and streamed to GDS with the views of the partition
from route-2, and then run through ``signoff run signoff/ackdet.toml``. The RTL is that of commit 3822260.

Placement and routing
---------------------

The first global route of the top ran 30 rounds of overflow removal on the vertical layers in the middle of the
column east of the partitions and was stopped. The column holds all of the top's 36,000 cells beside the link
wiring of three partitions, and at the partition's placement density of 0.60 its middle was packed. With a
density of 0.50 and 60 rounds the global route ended without overflow::

    Metal2          145944         81861           56.09%             0 /  0 /  0
    Metal4          366391        171681           46.86%             0 /  0 /  0
    Total          1379578        422116           30.60%             0 /  0 /  0

Detailed routing ended with no violations. Slack from the flow's own report, slow corner for setup:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - placement (place-2)
     - +0.20 ns
     - 0.00 ns
     - -0.57 ns (ideal clocks)
   * - clock tree
     - -0.55 ns
     - -3.70 ns
     - -0.50 ns
   * - global route
     - -0.52 ns
     - -4.66 ns
     - -0.40 ns
   * - final
     - -0.29 ns
     - -1.05 ns
     - -0.74 ns

Sign-off
--------

Passed: lock, design, size, placement, antenna, equiv, grid, bench, parasitics, corners, exceptions, constrained,
sdc, coverage, power, macros, routing, gatesim and rtl. Structure and crossings failed only for want of their
entries (the constant decision bits and the four reset crossings), which are now in the configuration and pass
on their own. The rest is the next work:

- slack::

      fail setup/func/slow_1p08V_125C: -0.75338 ns, u_decision_queue.following_high[1]$_DFFE_PN0P_/Q to u_decision_queue.shown[23]$_DFFE_PN0P_/D; 20 of 12522 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.65809 ns, u_combiner.write_ack[10]$_DFF_PN0_/Q to u_combiner.u_ack_state.u_macro/A_DIN[10]; 68 of 12519 endpoints miss

  The setup misses are in the decision queue's read ring, which placement put across the column. The hold misses
  are at the user-state memories' inputs at the slow corner, where the macro needs up to 1.05 ns. The partition
  clocks its SRAMs 0.8 ns ahead of their registers, and the top's tree does not yet do the same for its two.
- electrical: eight antenna diodes placed beside partition pins sit on long nets and see 4.3 ns of slew against
  2.5 ns. They need a buffer before them.
- clocks: one clock pin has 175 ps of slew at the typical corner against 150 ps.
- ir::

      fail drop/VSS: 1.0098 % (at most 1), 12.1 mV at wire21571 (1214.16, 1047.45)

  The worst point lies in the channel between ``u_antenna2`` and ``u_antenna3``, where the top's own grid is
  thinnest. The partition's share measured 0.05%, so the sum stays well inside 3%, but the top's limit of 1% is its
  own.
- lvs: the partition's GDS is merged as a black box, which needs a partition run that says PASS on the same GDS.
  The partition's run with the pending row for record removed is that run.

DRC, mutants and the levels check had not finished when this record was written.
