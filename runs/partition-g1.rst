partition-g1: the partition's port registers without the latency balancing delay
================================================================================

In release 1.1's first partition build the port registers were clocked 0.122 ns later at the slow corner than in
release 1.0 (1.642 ns against 1.520 ns, record release-1.1), and G1 of the design review allows 0.1 ns. This run
rebuilt the partition from its placement with one change after the clock tree, as flow variant ``g1`` in the
working build (commit 8bd011f's partition flow with the change of commit 96b7901), and signed it off.

Cause
-----

With gates in the tree, the tree builder puts the 51 gates on one tree and the free registers on a register tree
of their own, and then balances the two by delay buffers ahead of the shorter one. Its log::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 31 delay buffers

Two of them stand between the clock port and the register tree's root, so every free register, the port registers
among them, sees the clock later by their delay. A register of the configuration link traced on the clock tree
database::

    u_config.link_data[0]: clkbuf_leaf_40_core_clk_regs <- ... <- clkbuf_0_core_clk_regs
                           <- clkbuf_regs_0_core_clk <- delaybuf_30_core_clk <- delaybuf_29_core_clk <- core_clk

A tree option that scales this delay (``-delay_buffer_derate 0``) was tried first and changed nothing: the same 31
delay buffers were inserted and the port registers' arrival on the placement estimate was equal to the digit.

Fix
---

``flow/ackdet_antenna/post_cts.tcl`` removes the delay buffers between the clock port and the register tree's
root before the rest of the tree script runs (``cts: 2 delay buffers removed ahead of the register tree``). The
gated registers are then that much later than the free ones, and the stage's hold repair covers it: 255 hold buffers
against 216.

Results
-------

Sign-off of variant ``g1`` (``signoff run signoff/ackdet_antenna.toml -D variant=g1``) passed, 30 checks. Its
port-register figures are from the port skew check at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release-1)
     - release 1.1 first build (release-1.1)
     - g1
   * - port-register arrival, slow corner
     - 1.520 ns
     - 1.642 ns
     - 1.607 ns
   * - port-register arrival, fast corner
     - 0.664 ns
     - 0.713 ns
     - 0.697 ns
   * - port-register skew, slow corner
     - 0.030 ns
     - 0.136 ns
     - 0.294 ns
   * - setup, hold
     - +0.957 ns, +0.081 ns
     - +1.111 ns, +0.055 ns
     - +1.074 ns, +0.037 ns
   * - power, typical corner
     - 33.75 mW
     - 24.27 mW
     - 24.22 mW
   * - cells as placed (sign-off's count)
     - 24,093
     - 21,259
     - 21,284

The port registers now arrive 0.087 ns later at the slow corner and 0.033 ns later at the fast corner than in
release 1.0, within G1's 0.1 ns. The mean moved by less than the placement estimate showed (0.142 ns earlier there,
1.829 to 1.687 ns), while the earliest port register, ``u_config.link_data[17]``, moved from 1.506 to 1.313 ns, so
the spread of the port registers grew. Why the mean moved less at sign-off was not traced. The worst hold, at the context memory's data
pins, lost 0.018 ns and stays positive. The top reads these registers through the partition's views, so the top
was built again on them in the release build.
