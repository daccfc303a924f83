signoff-antenna-5 and signoff-top-3: both levels as make builds them
=====================================================================

``make -j2 signoff`` ran in a clean checkout of commit 4b4d861 at 8 threads: the partition from its placement
with the new repair margins, then its whole sign-off run beside the top's flow, then the top's whole run and
the project's flat timing and budget table. The top's flow took 28 minutes from synthesis to GDS.

The partition ended in SIGNOFF PASS with 28 checks (setup +0.843 ns, hold +0.070 ns, 33.9 mW), against the two
misses of signoff-antenna-4.

The top's run passed 25 checks, among them DRC (590 rules of the main deck, no marker), LVS, IR (0.72%),
electrical, levels and mutants (26 of 30, 18 of 20). The pending rows for drc and electrical then had nothing
under them and failed as stale, and are removed. Two misses remain::

    fail setup/func/slow_1p08V_125C: -0.059874 ns, u_combiner.s3_group[1]$_DFF_PN0_/Q to u_combiner.write_ack[8]$_DFF_PN0_/D; 2 of 12891 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.2827 ns (at most 0.5), _46213_/CLK at 5.264, mean 3.981; 31 of 130 port registers over

The decision queue no longer appears among the worst paths. Hold, which missed by 0.159 ns in signoff-top-2,
passes at every corner with a repair margin of 0.2 ns, at the cost of cells: the top has 45,457 cells as placed,
against 38,670.

The port-skew miss is the tree itself. It reaches the combiner and the packet decoder in the south-east corner
up to 1.3 ns after the mean, and the registers at the configuration and decision ports sit there. The branches
that the flow adds after the tree found an early tree net within 150 um for only some of them. A balanced tree
for the south-east corner is the next fix.

The top's CTS stage of this run used the branch script before commit 4a46096, which keeps tree nets within the
fanout limit; this run's electrical check passed regardless, but the committed flow rebuilds the top from its tree.

Flat timing of the two exports (make flat-timing) annotated every loaded net in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - -0.222 ns (u_combiner.s3_group[1] to u_combiner.write_ack[8])
     - +0.009 ns
   * - func, fast
     - +2.671 ns
     - +0.056 ns
   * - shift, slow
     - +4.552 ns
     - +0.009 ns
   * - shift, fast
     - +7.067 ns
     - +0.056 ns

Its bad input, a partition SPEF with one net left out, failed as it must. The budget table (doc/budget.rst) was
written from these results; its revision has not been made.
