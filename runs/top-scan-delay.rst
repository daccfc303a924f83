top-scan-delay: fewer delay cells at the top's scan inputs, and the port registers traced through logic
======================================================================================================

The second pass of release-1.1-2 converged in the top's clock tree stage once every scan input short of 0.25 ns
of hold at the fast corner had delay cells of its own (commit 6c870fb), and then stopped in global route on two
overflows beside ``u_antenna0`` (GRT-0116). This run rebuilt the clock tree stage and global route from that
build's placement (clean clone of 6c870fb, partition from 9481743) as two flow variants at 4 threads, each with one
change to the delay-cell threshold of ``flow/ackdet/post_cts.tcl``, and listed the top's port registers on two
clock tree databases.

Cause
-----

Global route's congestion report of the second pass names two vertical edges at x 1,699 to 1,764 um,
y 2,614 to 2,621 um, between ``u_antenna0`` and the keep-out, each over its capacity by one. The nets on them are
link 0's result receiver (``g_link[0].u_result_receiver.entry[...]``, ``link_data[...]``), its gated clock, and
scan nets with their delay cells, such as ``entry[40]$_DFF_P__scan_delay_1394``. At a threshold of 0.25 ns,
5,914 scan inputs took 6,316 ``sg13g2_dlygate4sd3_1`` cells, placed at their registers,
and the hold repair then added 791 and 24 hold buffers. The scan inputs that stalled the first pass number a
handful; the rest only sat inside the repair's margin of 0.2 ns, which the repair itself meets with smaller cells.

Results
-------

Clock tree stage and global route of variants ``thr0`` and ``thr10``, whose delay cells go only to scan inputs
short of 0 ns and of 0.1 ns of hold; ``base`` is the second pass of release-1.1-2. Slack is the flow's report
after global route's repair, on its estimate.

.. list-table::
   :header-rows: 1

   * - Variant
     - Scan inputs with delay cells
     - Delay cells
     - Hold buffers, clock tree stage
     - Hold buffers, global route
     - Overflow
     - Setup (ns)
     - Hold (ns)
     - Instances after global route
   * - base (0.25 ns)
     - 5,914
     - 6,316
     - 791 + 24
     - not reached
     - 2 (GRT-0116)
     -
     -
     -
   * - thr0 (0 ns)
     - 365
     - 767
     - 5,719 + 99
     - 6
     - 0
     - +0.305
     - +0.171 (RSZ-0064, short of the 0.2 ns margin)
     - 36,846
   * - thr10 (0.1 ns)
     - 1,092
     - 1,494
     - 5,004 + 98
     - 159
     - 0
     - +0.330
     - +0.198
     - 36,869

Neither variant stalled: the scan input that stopped the first pass gets its own cells in both. ``thr10`` has the
better hold and setup, and the threshold of 0.1 ns went into commit b252a6e. Global route took 12 min 46 s for
``thr10`` at 4 threads beside other runs.

Port registers
--------------

Sign-off counted 131 registers on the top's port paths in gated-top-1 and read the earliest,
``u_decision_queue.shown[0]``, 0.505 ns ahead of the mean against a limit of 0.5 ns, while the flow's port-register
step listed 97 to 102 registers: it traced only through cells with one input and one output, and so missed the
registers behind ``dec_ready``'s and ``cfg_valid``'s logic. A script that traces every logic cell from each port
other than the clocks, the resets and the test ports (``scan_*``, ``test_mode``) listed 126 registers on the clock
tree databases of gated-top-1 and of the second pass, with late arrivals at the slow corner against 1.05 times the
mean arrival of every register, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Database
     - Port registers
     - Earliest against the mean (ns)
     - Latest against the mean (ns)
     - Sign-off
   * - gated-top-1, clock tree stage
     - 126
     - -0.484 (``u_packet_decoder.count[0]``); ``shown[0]`` -0.468
     - -0.411
     - ``shown[0]`` -0.505, 14 of 131 over 0.5
   * - release-1.1-2 second pass, clock tree stage
     - 126
     - -0.325 (``u_decision_queue.next_high[2]``)
     - -0.119
     - not reached

The estimate read ``shown[0]`` 0.04 ns kinder than sign-off. Commit b252a6e puts that trace into the port-register
step and buffers the clock pin of any port register more than 0.35 ns ahead of the mean (``PORT_EARLY_LIMIT``),
until it is within 0.175 ns, keeping 0.15 ns in hand on the early side. The five registers by which sign-off's
count exceeds the trace's are not identified.

Not run
-------

Neither variant was routed. The release build of commit b252a6e (record release-1.1) takes the top on from its
clock tree stage at 8 threads.
