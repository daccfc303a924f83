place-1: first placement of both levels
=======================================

Commit 2a9acf3 (RTL) with the flow of commit 70467df, at the slow corner with ideal clocks, after global and
detailed placement. The run fixed the core size of the partition and the value of ``LANES``, and sent two paths back
to the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells as placed
     - Cell area
     - Utilization
     - WNS
     - TNS
   * - ``ackdet_antenna``
     - 22,842
     - 319,933 um2
     - 52.0%
     - -0.44 ns
     - -29.47 ns
   * - ``ackdet`` (own cells)
     - 36,284
     - 548,851 um2
     - 80.9% with the partitions as macros
     - -0.88 ns
     - -61.34 ns

Partition
---------

Every failing endpoint in the partition was a recovery check from ``core_rst_n``::

    6.10    6.10 ^ input external delay
    ...
    0.35    8.55 ^ fanout8356/X (sg13g2_buf_1)
           -0.33    8.11   library recovery time
                   -0.44   slack (VIOLATED)

The port budget leaves 2.345 ns inside the partition, and the reset tree to about 2,900 flops took about 2.3 ns of
buffers. The partition now passes ``core_rst_n`` through a local reset synchronizer, so the port drives two flops
and the tree has a full cycle from a local register (commit 923d029).

Top
---

The worst path starts at the combiner's forwarding select, crosses 1.5 ns of fanout buffering, the forwarding mux,
the 18-bit ACK sum and the threshold compare, and ends at the decided bit of the write register::

    u_combiner.s3_from_write$_DFF_PN0_ -> u_combiner.write_ack[47]$_DFF_PN0_
                                  9.09   data arrival time
                                  8.21   data required time
                                 -0.88   slack (VIOLATED)

The link receivers at the top's side had 6.6 to 7.5 ns of slack against the first budget.

Sizing
------

With two lanes the levels hold 4 x 22,842 + 36,284 = 127,652 cells as placed. Three lanes would add a lane of
about 5,500 cells and a lane buffer to each partition, so ``LANES`` stays at 2, the smaller accepted value and the
one nearest the planned 76,000. The top is three times its planned 12,000 cells, of which the 128-word decision
queue and its read multiplexer take about 9,000.

Not run: clock tree, routing, extraction, and timing at the fast corner beyond the placed hold estimate (-0.79 ns
in the partition and -0.40 ns in the top before the tree).
