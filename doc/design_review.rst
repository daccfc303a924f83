Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own
hazards. Each finding below has a failing case, and the plan was changed as the fix column says. A second set of
cases, found later by reading the plan against the requirements, is entered in the same way (S1 to S7). The cases
G1 to G5 come from the review of release 1.1, which adds clock gating and smaller outlines. Their covering runs are
those of that release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both FIFO pointers at 5, a radio reset clears the write pointer alone. The core side reads an
       occupancy of 11, writes stale words into every lane buffer, and the write address runs ahead of chip time.
       A core reset alone lets the radio side fill the FIFO behind a port in reset.
     - serious
     - The FIFO is reset as one unit: each reset is synchronized into the other domain and both sides are held
       until both are out. Capture discards samples until the core side and its clearing sweep are ready, and
       every finger is cleared after either reset.
     - bench run ``resets``
   * - R2
     - A lane loads finger 17 at cycle 1 and stores it at cycle 41. A write of a new delay and code state at
       cycle 20 is overwritten by the store, and a load between the two words of a write mixes old and new
       words. In the top a threshold written while a result's read-modify-write is in flight is lost the same way.
     - serious
     - A finger write waits until no lane holds the finger, and its two words take consecutive port cycles that
       nothing splits. USER packets pass the combiner's pipeline and its per-user hazard check.
     - bench run ``reconfig``
   * - R3
     - ``dec_ready`` held low across a group boundary fills the queue, stalls the combiner, stops the result
       credits and then the lanes. The radio cannot be paused, so undespread chips are overwritten.
     - serious
     - The combiner never waits for the decision queue. The queue holds one group's decisions and on overflow
       drops a decision and flags the next word.
     - bench run ``channels``
   * - R4
     - With every flop on a chain, the reset synchronizer stages shift chain data onto the distributed resets,
       and every 0 that passes clears the domain, so no chain can be flushed.
     - serious
     - With ``test_mode`` at 1 the distributed resets come from the reset pins, which are held inactive in
       shift, and the synchronizer stages stay off the chains.
     - scan shift simulation through every chain, and a test-mode crossing entry (after scan insertion)
   * - R5
     - Two fingers of one user 20 chips apart deliver results of groups n and n + 1 interleaved, so no single
       close instant is right, and a result can be lost between the close's read and clear. The top had no
       chip-time reference for the boundary.
     - serious
     - Each context carries a group and batch, each result its group and repetition, each partition sends a
       chip-time marker 768 chips after each boundary, and each user word keeps current and next group sums.
       Closes and results share one hazard-checked pipeline.
     - bench run ``channels``
   * - R6
     - A short PN pair (30 bits), long-code state and mask (42 each), delay and user need 130 bits before the
       pilot estimate, above the finger's two words. A mask table in flops would cost about 2,700 scan flops.
     - moderate
     - The long-code state is stored in the shifted form whose bit 0 is the masked code, so no mask is stored.
     - bench run ``channels``
   * - R7
     - If the queue advances on a copy of ``dec_ready`` delayed by a cycle, a word taken at edge k is offered
       again at k + 1 and taken twice, or a word is lost when ready falls.
     - moderate
     - The output register at the east pins advances when ``dec_valid`` and ``dec_ready`` are high at one edge.
     - bench run ``channels``
   * - R8
     - At a width of 2,080 um the keep-out starts at 1,664 um and the partitions end at 1,640 um, so about 110
       east-edge nets of ``u_antenna0`` have about 92 vertical tracks and no room for repeaters.
     - serious
     - The top is widened to leave a gap of about 90 um beside ``u_antenna0``.
     - global route of the top without overflow, and the floorplan check of the keep-out
   * - R9
     - SRAM address and data pins need 0.85 to 1.05 ns of hold at the slow corner, which registers at the pins
       miss by about 0.8 ns, or about 2,000 delay cells across the block.
     - moderate
     - The clock tree clocks each SRAM about 0.8 ns ahead of its registers, which also helps the read path.
     - timing after the clock tree at both levels, slow and fast, with hold
   * - R10
     - 2.6 ns inside plus 6.1 ns outside is 8.7 ns, above the 8.695 ns period, with nothing left for uncertainty.
     - minor
     - The budget gives 6.1 ns outside and 2.345 ns inside after the 0.25 ns uncertainty.
     - the budget table, before and after its revision
   * - R11
     - TopMetal2 runs horizontally like the Metal1 rails, so a TopMetal2-only grid has no crossings for vias to
       the top's own cells.
     - minor
     - TopMetal1 straps in the top's own cell areas, below TopMetal2.
     - the grid and drop checks of the top
   * - S1
     - The searcher rewrites finger 7 with code states for the batch at chip 1,280 while a lane holds it for that
       batch. The write waits for the store, after which the next batch starts at chip 1,408 with the codes of
       chip 1,280, and the finger despreads noise. Had the write come just before the load, it would have worked.
     - serious
     - Every finger write names the sample time (``start``), group and batch at which its code states are valid.
       The finger resumes exactly there. A write whose batch is more than 1,000 samples old when a lane loads it
       disables the finger.
     - bench run ``reconfig``
   * - S2
     - Ready crosses into ``radio_clk`` through a synchronizer in each partition and rises near a strobe, so one
       partition packs sample n first and another n + 1. Their buffers and boundaries differ by half a chip until
       the next reset, and the searcher cannot tell which sample became chip 0.
     - serious
     - Each partition counts strobes from the release of the one synchronized radio reset, discarded samples
       included, and a core reset does not disturb the count. Each word carries its word number into the core
       side, so chip time is the same in all four partitions and is defined at the ports.
     - bench run ``resets``
   * - S3
     - After a radio reset the top took the raw radio reset into ``core_clk`` while each partition took the one
       that had already passed the top's radio synchronizer. The top left reset about two radio cycles earlier,
       and with a radio clock below about 4 MHz its 64-cycle sweep ended and its result credits were sent while the
       partitions were still in reset, so the credits were lost and the result links stalled. Found by a bench
       probe that held the radio clock after a release.
     - moderate
     - The top takes the radio reset into ``core_clk`` after its radio synchronizer, the same signal that the
       partitions use, so both levels leave reset within a few core cycles.
     - bench run ``hold``
   * - S4
     - A radio reset alone comes while a lane holds a finger, and the searcher writes that finger again while the
       clearing sweeps run. Were the lane left running, its store after the sweep would bring back the old
       finger, and a write taken during the sweep would be cleared by it.
     - moderate
     - None needed. The reset table of the specification covers it: a radio reset resets the whole core domain,
       the lane with it, and ``cfg_ready`` stays low through the top's sweep while the FINGER words wait for the
       partition's credits until its own sweep ends.
     - bench run ``interrupt``, whose radio reset comes while both lanes of every partition hold a finger;
       ``resets`` and ``hold`` each have a radio reset and writes during the sweeps, but no lane holds a finger
       at their resets
   * - S5
     - A core reset comes after the decoder has taken a FINGER header while the searcher still offers the
       payload. The decoder starts again at a header and takes the payload words as headers, and one whose top
       bits are 1 or 2 starts a packet of its own from the words that follow.
     - serious
     - A rule on the searcher, since a payload word cannot be told from a header and the RTL is frozen: a reset
       ends any packet in progress, and the searcher drops the rest of it and offers a header as its first word
       after the reset.
     - bench run ``interrupt``
   * - S6
     - Two results of one user from two antennas, +225 and -140 against a limit of 192. If +225 enters first an
       ACK decision is sent, and if -140 does, none. The reference model required a decision only when the final
       sum crossed, so it accepted a missing ACK in the first order.
     - moderate
     - The rule and its consequence are stated in the specification and the interface chapter, and the model
       requires a decision whenever some result crosses in every arrival order that the windows allow.
     - bench run ``order``
   * - S7
     - The port budgets count from the clock at the port registers, but the plan leaves the clock tree's
       insertion delay of about 4 ns at the top out of them. If the tree clocked a port register late, an output
       would launch late and an input would be captured late against the outside clock, and the 4.3 ns decision
       budget would not hold.
     - moderate
     - None needed beyond the plan's clocking. Every port delay counts from the register nearest the mean clock
       arrival of the level's own registers, and a port register more than 0.45 ns after the mean gets a buffer
       of its own from an early tree net, so the port registers lie within the limit of the port skew check at
       both levels.
     - signoff-top-8: port-register skew 0.138 ns, decision outputs +2.713 ns setup and +0.195 ns hold,
       ``dec_ready`` +0.755 ns and +0.251 ns, at a clock latency of 3.97 ns; signoff-antenna-8: port-register
       skew 0.030 ns
   * - G1
     - The tree builder gives each gate a subtree of its own and balances by padding the shorter branches, so
       the ungated port registers are delayed to the gated latency. Each level moves by a different amount, the
       skew across every link and boundary scan chain shifts by the difference, and at the fast corner one
       direction loses that much hold. One gate delay and a buffer stage are about the size of release 1.0's hold
       margins (+0.081 ns in the partition, +0.153 ns in the top), and the partition budget cannot be revised
       again.
     - serious
     - The port registers of each level keep release 1.0's clock arrival within 0.1 ns at the slow and fast
       corners. Each gate is tapped where its own delay replaces a buffer stage, and the delay that balancing
       needs goes on the gated branches only. As built, the gates are tapped where the tree builder puts them,
       and the partition's flow removes the balancing delay that the tree builder puts ahead of the free
       registers, so the gated registers carry the difference (record partition-g1).
     - record release-1.1-3: the partition's port-register clock arrivals beside release 1.0's (1.612 and
       0.700 ns against 1.520 and 0.664 ns), the top's mean clock arrival (4.285 ns at the slow corner against
       3.975 ns) with its port-register skew of 0.354 ns, and flat timing with hold at the fast corner on the
       links (+0.122 ns, ``cfg_data[4]`` of ``u_antenna2``) and the boundary scan chains (+0.136 ns,
       ``scan_in[2]`` of ``u_antenna3``). The top's mean arrival over all registers moved by 0.31 ns, with about
       5,050 registers 0.4 ns after the rest, while its port registers arrive at about 3.98 ns on average at the slow corner.
       Release 1.0's port registers were recorded only by their mean and skew, so G1 at the top is not shown.
   * - G2
     - Release 1.0 grew 5.4% from first placement to the routed layout. A height sized at exactly 52% from the
       gated netlist therefore places at 52.5 to 53.4%.
     - moderate
     - The height keeps the growth allowance of the floorplan chapter. The gated netlist is placed once in that
       outline, and 52% is confirmed on the placed database before the top is derived from it.
     - record outline-2: the floorplan check on the placed partition, then on the top
   * - G3
     - The list of gate candidates names the link ends (result sender, configuration receiver and sender,
       result receivers), which are port registers and stay ungated, and the sample FIFO's words, which
       ``radio_clk`` writes and which stay ungated as well.
     - moderate
     - Only the held registers behind the port registers are candidates, and the FIFO's words are dropped from
       the list.
     - record release-1.1: the port-register arrival figures of G1 and the crossing check of sign-off
   * - G4
     - A lane's pipeline gate follows "the lane holds a finger". The lane stores its finger while its last result
       still waits for the result sender or a credit, its clock stops, and the result waits until the lane gets
       another finger, so its group closes without it. A valid bit frozen by the gate could also send the word
       twice once a credit returns.
     - moderate
     - A lane's gate is enabled while the lane holds a finger or any of its stages holds a valid result. As
       built, the lane has no gate of its own: each stage has a gate whose enable is exactly its registers' load
       condition, so a waiting result is never frozen.
     - bench runs ``single`` (one finger on a lane), ``together`` (both lanes of a partition finishing
       together) and ``behind`` (a waiting result that alone decides its user), as extra bench runs on the RTL,
       ``single`` and ``together`` also on the netlists of both levels, and the gating check
       (``tests/gating/run.sh``). The bench cannot take a link's last credit, so a result waits at most one
       cycle. The formal tasks of ``formal/lane_gate.sby`` prove that the lane holds a finger whenever its
       result stage runs or holds a result, so a gate on "the lane holds a finger" alone (``lane_gate.patch``)
       is equivalent to the RTL. With the finger also stored as soon as the result is out
       (``early_store.patch``), their miter gives a trace in which a result held three cycles at
       ``result_ready`` low is frozen and offered again (step 90, verification chapter).
   * - G5
     - The test enable of the gates was stated two ways, ``scan_en`` or ``test_mode``. With ``test_mode`` in the
       OR every gated flop is clocked in capture, and the enable logic goes untested.
     - minor
     - The test enable is ``scan_en`` alone.
     - record release-1.1: the scan shift simulation through every chain (``make scan-shift``), in which every
       gated flop shifts
