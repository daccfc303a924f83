Integration notes
=================

The block is delivered as one hardened macro, ``ackdet``, with its GDS, LEF abstract, Liberty views for the slow,
typical and fast corners, the gate netlist, SPEF and the SDC of each mode. The four antenna partitions are merged
into its GDS, and the netlist instantiates them as ``ackdet_antenna``, whose own views come with it.
``make handoff`` writes these views under ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``ackdet/``
     - ``ackdet.gds``, ``ackdet.lef``, ``ackdet.v``, ``ackdet_{slow,typ,fast}.lib``, ``ackdet_{slow,typ,fast}.spef``,
       ``ackdet_func.sdc``, ``ackdet_shift.sdc``
   * - ``ackdet_antenna/``
     - the same set for the partition
   * - ``flat_timing/``
     - the flat timing paths and the worst slack at every partition pin, for each mode and corner
   * - top level
     - ``budget.rst``, the partition budget table

The SDC files are written by the timer with the port budgets' reference registers resolved, so they need no other
file. The views are written in one session for each corner, because a view written with several corners loaded
carries the slow clock-to-output at the fast corner. The Liberty views are timing models of the block's ports for
chip-level timing. The flat timing reports come from the last ``make signoff``, which must be run before ``make
handoff``.

The flow and the views time the standard cells with the Liberty files of the flow's platform, revision 0.1.3 of
the kit's cell library. Flat timing reads the kit's own files, revision 0.1.4, which give each input pin a range
of capacitance and time the maximum of it. On the top's weakly driven paths this reads up to 0.16 ns slower: the
worst path of signoff-top-7 (``g_link[0].u_result_receiver.count[0]`` to ``u_combiner.s1_soft_ack[11]``) has
+0.692 ns at sign-off, +0.529 ns in flat timing, and +0.692 ns again when flat timing reads revision 0.1.3
(run record flat-liberty). Chip-level timing with revision 0.1.4 should expect the flat figures.

Flat timing reads the top's constraints as sign-off's timer held them for each mode and corner, in place of the
mode's SDC. Every port delay therefore counts from the register that sign-off chose near the mean clock arrival of
the top's own registers. Measured over the flat design, that mean would also include the partitions' registers and
the SRAMs and fall by about 0.14 ns at the slow corner, and every core port would read that much off sign-off (run record
flat-ports). The worst setup and hold slack of each top port is written beside the paths. On paths that stay
inside the top, these slacks are within 5 ps of sign-off or below it. Hold on a path between a scan port and a
partition reads up to 0.11 ns better in flat timing, because sign-off times that path against the partition's
Liberty view.

Placement at the chip level
---------------------------

The block is placed in R0 with its west edge toward the radio interface, its south edge toward the searcher and
its east edge toward the MAC. The chip's PLL keep-out must coincide with the block's empty north-east corner (a
fifth of the width by a quarter of the height), which holds no cell, macro or wire of the block on any layer.
Supply enters on TopMetal2, which the block uses across its whole area. The chip grid must meet the block's
TopMetal2 straps, and the static drop at the block's TopMetal2 pins must be counted against the chip's own budget,
since the block uses 3% of the supply inside (2% in a partition and 1% in its top grid).

Clocks and resets
-----------------

``core_clk`` must be 115 MHz or slower and ``radio_clk`` 9.8304 MHz, with no phase relation between them. Both
resets are asynchronous and active low, and each may be asserted alone. After a reset of either domain the block
clears every finger and user, drops its pending decisions, and holds ``cfg_ready`` low until its clearing sweeps
end. The searcher must then write every user and finger again. Sample time restarts only with ``radio_rst_n``, so
finger start times written after a core reset alone refer to the running sample count.

A reset also ends any configuration packet in progress. The block cannot tell a payload word from a header, so
the searcher must drop the words of an interrupted packet that were not yet taken and offer a header as its first
word after the reset.

Ports and timing
----------------

The port budgets at the block boundary are those of the timing targets in the specification: samples 45 ns on
``radio_clk``, configuration 3.5 ns and decisions 4.3 ns on ``core_clk``, scan ports 10 ns in shift. Inputs are
characterized for a sg13g2_buf_4 driver and outputs for 10 fF. ``cfg_ready`` and ``dec_data``, ``dec_valid`` come
straight from registers, and ``dec_ready`` and ``cfg_valid``, ``cfg_data`` go straight into registers, so no
combinational path crosses the block.

Test
----

``test_mode`` must be 1 through every scan operation and ``scan_en`` 1 while shifting. With ``test_mode`` at 1 the
block's internal resets follow the reset pins directly, which the tester must hold high while shifting. The 20
chains are described in the test section of the floorplan chapter, each in one clock domain. The BIST ports of the SRAMs are
tied inactive and are not brought out.
