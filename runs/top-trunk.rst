top-trunk: the register tree's upper levels out of the channels between partitions
===================================================================================

Release 1.1's top stopped in global route, where hold repair stalled at -0.304 ns on
``g_link[0].u_result_receiver.link_data[10]`` (record release-1.1). This run rebuilt the top's clock tree from the
same placement, as flow variant ``trunk`` of commit 8bd011f with the change of commit 1731ed6, on the partition
built by ``make antenna`` from commit 8bd011f, and took it through global route.

Cause
-----

With gates in the tree, the tree builder puts the partitions and the 213 gates on one tree and the top's free
registers on a register tree of their own, an H-tree over the bounding box of those registers. Its centre and
upper levels fall over the partition column. The tree builder avoids placing buffers on the partitions, and the
only rows left there are the 20 um channels between them, so the register tree's root and its levels 0 to 6 were
placed in the channel between ``u_antenna2`` and ``u_antenna1`` (y = 1,826 to 1,834 um), fed from the channel
below ``u_antenna2`` (y = 1,009 to 1,017 um). A script that lists the cells standing in those channels read the
clock tree database of the base variant::

    clock clkbuf_regs_0_core_clk sg13g2_buf_16 (1095,1833) fanout 2
    clock clkbuf_0_core_clk_regs sg13g2_buf_16 (1092,1826) fanout 3
    ...
    clock max_length17384 sg13g2_buf_8 (1273,1017) fanout 2
    in channels over the partition column: 51 clock cells, 0 registers, 6 other cells

Every wire from such a buffer to a register in the east column or the south strip, and the trunk between the two
channels, must run around a partition, while the placement estimate takes the straight line across it. That is why
the trunk net ``net17383`` read 0.37 ns slower on global routes than on the estimate, and why the register tree as a
whole came out about 0.5 ns later than its partitions on global routes.

Fix
---

``flow/ackdet/pre_cts.tcl`` makes the channels' three soft placement blockages hard before the tree is built, and
``flow/ackdet/post_cts.tcl`` makes them soft again before the tree's wires are buffered. The tree builder and the
legalizer then place those levels in the east column, and the log reads::

    cts: 3 channels between partitions closed to cells
    in channels over the partition column: 0 clock cells, 0 registers, 0 other cells

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock tree stage, slow corner, placement estimate
     - base (8bd011f)
     - trunk (1731ed6)
   * - clock cells in the channels
     - 51
     - 0
   * - median register arrival (ns)
     - 4.413
     - 3.933
   * - leaves later than the median by over 0.25 ns
     - 103 of 344
     - 65 of 344
   * - mean arrival at the 97 port registers (ns); release 1.0: 4.466 at 75
     - 4.679
     - 4.447
   * - hold buffers inserted by the stage's repair
     - 5,342
     - 3,497
   * - cells as placed at the end of the stage
     - 36,487
     - 36,248

Global route of the trunk variant took 766 s, ended with no overflow (3,208,557 um of wire) and finished its
repair. On the global-route estimate after the stage, with both corners loaded::

    worst slack max 0.28
    worst slack min 0.17
    tns max 0.00

The worst hold endpoint in ``core_clk`` is ``u_decision_queue.entry[68]$_DFF_P_/SCD`` at +0.17 ns, and the path
that stalled release 1.1's run is no longer among the worst. The variant was not routed further, since the release
build started from the commit with the fix.
