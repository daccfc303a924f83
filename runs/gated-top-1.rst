gated-top-1: the gated top routed and signed off, four checks failed
=====================================================================

Commit 8bd011f was cloned into an empty folder with its own empty build folder, and ``make antenna`` built the
partition there. The clone was then brought to commit 1731ed6, whose only change to the design and flow files is
the top's clock tree step (record top-trunk), and ``make -j2 signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1``
ran at 8 flow threads and 6 for each sign-off run. The partition's stages were up to date and were not rebuilt.

Results
-------

The partition passed again, with every figure equal to record release-1.1 (24.272 mW, setup +1.1115 ns, hold
+0.054673 ns). The top was routed and finished, and its sign-off failed four checks::

    FAIL  equiv        5 of 6 items passed
    FAIL  clocks       9 of 10 items passed
    FAIL  gatesim      4 of 24 items passed
    FAIL  rtl          5 of 6 items passed
    SIGNOFF FAIL ackdet (not signed off): 25 passed; failed: gatesim, equiv, rtl, clocks

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0 (release-1)
     - gated-top-1
   * - power at the typical corner, with the four partitions
     - 200.05 mW
     - 125.84 mW (goal 150.0)
   * - cells as placed, sign-off's count
     - 44,767
     - 37,157 (goal 41,180)
   * - die
     - 7,946,049 um2
     - 7,613,578 um2
   * - setup, hold
     - +0.692 ns, +0.153 ns
     - +0.590 ns, +0.037 ns
   * - port-register skew, slow corner
     - 0.138 ns
     - 0.505 ns (limit 0.5)
   * - flat timing, func: setup at slow, hold at fast
     - +0.529 ns, +0.075 ns
     - +0.401 ns, +0.039 ns

Detailed route of the top took 53.6 min, with other runs on the machine.

Causes and fixes
----------------

``gatesim``: the bench failed on both top netlists from random starts, for instance::

    fail synth/test=burst: fails from seed2: BENCH FAIL 3 words of a FINGER packet taken before any partition
    could return a credit

The top's netlist simulations run the partition as its RTL. A partition reset that is low from the first instant
has no falling edge, so a register behind a clock gate with an asynchronous reset saw neither an edge nor a reset
when its gate was closed during reset, and kept its random value. The configuration receiver's ``entry_valid``
came up as 10001100 and let the partition take words and return credits before its sweep. The whole RTL in
Verilator from random starts failed in the same way (burst on seed 3: ``BENCH FAIL user 0 group 0 result count
150, expected 160 to 160``), while release 1.0's RTL passed the same runs. The specification already asks that
such a gate be open during reset, and the top's gates were, but 18 of the partition's were not. They now are
(commit b998fb9), and the same random-start runs pass.

``equiv`` and ``rtl``: the top's port-register step re-hung ``g_link[3].u_result_receiver.entry[9]`` and
``entry[132]``, which sit behind their word's gate, on nets of the free tree, so they loaded in every cycle. A port
register now takes a branch only from its own gate's subtree (commit 9481743). The ``rtl`` check also named 47
registers of the decision queue's ``group_entry`` and ``shown``, because synthesis named the unpacked array's 184
flops ``group_entry[0][0..91]`` and ``group_entry[1][0..91]``. The array is now packed (commit 89f7213).

``clocks``: the port-register skew was 0.505 ns at the slow corner (``u_decision_queue.shown[0]`` at 3.669 ns
against a mean of 4.174 ns, 14 of 131 port registers over 0.5 ns). The port step moved only late registers. An
early one now gets buffers in front of its clock pin (commit 7114eed).

The project's scripts that ``make signoff`` runs after the two sign-off runs were left running, and their
figures are not used, since the top is to be built again with the fixes.
