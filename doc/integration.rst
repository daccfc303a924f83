Integration notes
=================

The block is delivered as one hardened macro, ``ackdet``, 2,198.88 x 3,613.68 um, with its GDS, LEF abstract,
Liberty views for the slow, typical and fast corners, the gate netlist, SPEF and the SDC of each mode and corner. The four
antenna partitions are merged into its GDS, and the netlist instantiates them as ``ackdet_antenna``, whose own views
come with it. ``make handoff`` writes these views under ``build/handoff`` from the last ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``ackdet/``
     - ``ackdet.gds``, ``ackdet.lef``, ``ackdet.v``, ``ackdet_{slow,typ,fast}.lib``, ``ackdet_{slow,typ,fast}.spef``,
       ``ackdet_{func,shift}_{slow,typ,fast}.sdc``
   * - ``ackdet_antenna/``
     - the same set for the partition, 1,638.72 x 835.38 um
   * - ``flat_timing/``
     - for each mode and corner, the worst paths across both levels (``MODE_CORNER.paths.rpt``), the worst slack at
       every partition pin of every instance (``MODE_CORNER.tsv``) and at every top port (``MODE_CORNER.ports.tsv``)
   * - top level
     - ``budget.rst``, the partition budget table before and after its revision

The SDC files are written by the timer with the port budgets' reference registers resolved, so they need no other
file. Each port delay counts from the register nearest the mean clock arrival, which differs between corners, so
each corner has its own SDC, written in a session with only that corner's views and SPEF loaded, as sign-off times
it. The netlists hold every cell with a signal pin, the antenna diodes among them, and leave out only fill and
decap. The LEF abstracts give each signal pin the antenna areas that the block holds on its net
(``flow/handoff_lef_antenna.py``): the gate area behind each input (``ANTENNAGATEAREA``), the diffusion of drivers
and diodes (``ANTENNADIFFAREA``) and the metal of each layer (``ANTENNAPARTIALMETALAREA``). The metal of a layer is
that of the whole net, whether or not it joins the pin at that layer, so a chip's check reads the block's share at
or above what the layout holds. The abstracts that the flow itself writes for both levels have no antenna
statements, and the top was built with the partition's, so only the hand-off copies carry the areas. The block's
copy gives a gate area for all 128 inputs and a diffusion area for 55 pins, the partition's for all 61 inputs and 71
pins (run record handoff-2). The Liberty views are timing models of the ports for chip-level timing, each written in
a session with only its own corner loaded, because a view written with several corners loaded carries the slow
clock-to-output at the fast corner (the partition's ``res_valid`` launches in 1.828, 1.170 and 0.809 ns at the slow,
typical and fast corners at the smallest load). A timer session with ``ackdet.v``, the partition's Liberty view, the
block's SPEF and the SDC of the mode and corner, with the kit's cells and SRAMs, gives the block's sign-off setup
and hold slack in both modes at all three corners, and the partition's own views give its own, each equal to the
fourth decimal (run record handoff-2).

Cell library
------------

The flow and the views time the standard cells with the Liberty files of the flow's platform, revision 0.1.3 of
the kit's cell library. Flat timing reads the kit's own files, revision 0.1.4, which give each input pin a range of
capacitance and time the maximum of it. On the top's weakly driven paths this reads up to 0.16 ns slower. The worst
path (``g_link[0].u_result_receiver.count[0]`` to ``u_combiner.s1_soft_ack[11]``) has +0.692 ns at sign-off, +0.529
ns in flat timing, and +0.692 ns again when flat timing reads revision 0.1.3 (run record flat-liberty). Chip-level
timing with revision 0.1.4 should expect the flat figures.

Placement and supply
--------------------

The block is placed in R0 with its west edge toward the radio interface, its south edge toward the searcher and its
east edge toward the MAC. The chip's PLL keep-out must coincide with the block's north-east corner, 439.78 x 903.42
um (a fifth of the width by a quarter of the height), which holds no cell, macro or wire of the block. The LEF
abstract draws it as an obstruction on every layer.

Supply enters on TopMetal2, whose straps run across the whole block and are its ``VDD`` and ``VSS`` pins. The chip
grid must meet those straps. The block's static drop is budgeted at 3% of the supply inside its pins, 2% in a
partition and 1% in the top grid, and the chip's own drop to the TopMetal2 pins comes on top. With ideal supplies at
the pins, sign-off measured 0.458% in the top and 0.037% in a partition (release-1).

Pins
----

Every pin is on the edge and layer below. Inputs are characterized for a sg13g2_buf_4 driver and outputs for a load
of 10 fF. Delays are given against the clock at the block's port registers, with a minimum of 0 ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Clock
     - Delay, functional mode
     - Delay, shift mode
   * - ``sample0_data`` to ``sample3_data``, ``sample0_strobe`` to ``sample3_strobe`` (in)
     - west, each level with its partition
     - Metal3
     - ``radio_clk``
     - input 45 ns
     - input 10 ns
   * - ``radio_clk``, ``radio_rst_n`` (in)
     - west, at the middle
     - Metal3
     - clock, asynchronous reset
     -
     -
   * - ``core_clk``, ``core_rst_n`` (in)
     - south
     - Metal2
     - clock, asynchronous reset
     -
     -
   * - ``cfg_data``, ``cfg_valid`` (in)
     - south
     - Metal2
     - ``core_clk``
     - input 3.5 ns
     - input 10 ns
   * - ``cfg_ready`` (out)
     - south
     - Metal2
     - ``core_clk``
     - output 3.5 ns
     - output 10 ns
   * - ``scan_en``, ``test_mode`` (in)
     - south
     - Metal2
     - static
     - held at 0
     - held at 1
   * - ``scan_in``, ``scan_out``
     - south
     - Metal2
     - ``radio_clk`` for chains 0, 4, 8 and 12, else ``core_clk``
     - input and output 3.5 ns
     - input and output 10 ns
   * - ``dec_data``, ``dec_valid`` (out)
     - east, below the keep-out
     - Metal3
     - ``core_clk``
     - output 4.3 ns
     - output 10 ns
   * - ``dec_ready`` (in)
     - east, below the keep-out
     - Metal3
     - ``core_clk``
     - input 4.3 ns
     - input 10 ns
   * - ``VDD``, ``VSS``
     - whole block
     - TopMetal2
     - supply
     -
     -

``cfg_ready``, ``dec_data`` and ``dec_valid`` come straight from registers, and ``dec_ready``, ``cfg_valid`` and
``cfg_data`` go straight into registers, so no combinational path crosses the block. The partition's pins, edges
and budgets are in the interface chapter and the partition budget section of the floorplan chapter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - 8.695 ns (115 MHz), which the full load of 256 fingers per partition needs. A slower clock carries fewer
       fingers, and none below 12.3 MHz, where a scheduler pass of 1,280 cycles outlasts the 104.2 us between two
       batches of a finger.
     - 40 ns
   * - ``radio_clk``
     - 101.725 ns (9.8304 MHz), no phase relation to ``core_clk``
     - 40 ns

Both resets are asynchronous and active low, and each may be asserted alone. The block synchronizes each
internally. After a reset of either domain the block clears every finger and user, drops its pending decisions, and
must be configured again. Sample time restarts only with ``radio_rst_n``, so finger start times written after a core
reset alone refer to the running sample count.

.. list-table::
   :header-rows: 1

   * - After the release of
     - First cycle and what follows
   * - ``core_rst_n`` alone
     - ``cfg_ready`` and ``dec_valid`` are low. ``cfg_ready`` rises after the top's clearing sweep of 64 cycles, and
       FINGER packets then wait until each partition has ended its own sweep of 512 cycles and returned its credits.
       Samples keep their sample time.
   * - ``radio_rst_n``, alone or with ``core_rst_n``
     - As for a core reset, and sample time restarts at 0. Each partition discards samples until its core side has
       ended its sweep.

A reset also ends any configuration packet in progress. The block cannot tell a payload word from a header, so the
searcher must drop the words of an interrupted packet that were not yet taken and offer a header as its first word
after the reset. The interrupted packet has no effect.

Test
----

``test_mode`` must be 1 through every scan operation and ``scan_en`` 1 while shifting, and both must be 0 in
functional operation. With ``test_mode`` at 1 the block's internal resets follow the reset pins directly, which the
tester must hold high while shifting. Each chain holds one clock domain, and the synchronizer stages are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length (flops)
   * - 0, 4, 8, 12
     - ``u_antenna0`` to ``u_antenna3``, chain 0 of each
     - ``radio_clk``
     - 424
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``u_antenna0`` to ``u_antenna3``, chains 1 to 3 of each
     - ``core_clk``
     - 831, 832, 832
   * - 16 to 19
     - top
     - ``core_clk``
     - 1,564

The longest chain shifts in 1,564 x 40 ns = 62.6 us at 25 MHz. The BIST ports of the SRAMs are tied inactive and are
not brought out.

Partition budget and flat timing
--------------------------------

The partition is timed alone against one budget for all four instances, revised once from flat timing of both levels
with all four instances. The budget section of the floorplan chapter gives both versions, and ``budget.rst`` the
flat slack through every partition pin of every instance before and after the revision.

Flat timing reads the top's constraints as sign-off's timer held them for each mode and corner, in place of the
mode's SDC. Every port delay therefore counts from the register that sign-off chose near the mean clock arrival of
the top's own registers. Measured over the flat design, that mean would also include the partitions' registers and
the SRAMs and fall by about 0.14 ns at the slow corner, and every core port would read that much off sign-off (run
record flat-ports). On paths that stay inside the top, the port slacks of flat timing are within 5 ps of sign-off or
below it.

Known limits
------------

- The top's own timing, and with it the block's Liberty views, treats each partition by its Liberty view, which reads
  kinder than the partition's netlist at its input pins. Its checks are written without the derates and at a small
  input slew, so a weakly driven pin and the 5% derate inside the partition are missed. With the same cell library,
  setup at a partition input is up to 0.385 ns kinder than flat timing and hold up to 0.102 ns, and the worst hold
  path of the block (+0.153 ns into ``u_antenna3/cfg_data[27]``) reads +0.125 ns flat (run record flat-liberty-2).
  The partition outputs agree within 26 ps. Chip-level timing should take the flat figures of ``flat_timing/`` for
  the block's sample and scan ports, whose paths run into or out of the partitions. Every flat figure is positive.
- The partition budget was revised from flat results whose port delays counted from a reference register about
  0.14 ns earlier than sign-off's. With the reference corrected, the rule of the revision would give about 5.8 ns
  for the functional ``scan_in`` budget (5.6 ns is used), 12.3 ns for the shift inputs (12.1 ns) and 46.8 ns for the
  samples (47.1 ns). These are estimates from the present layouts, which pass with every budget as it stands.
- The block's inputs carry no antenna diode of their own. Their nets inside the block already stand close to the
  kit's cumulative limit: ``scan_in[15]`` reads 195.8 against 200 at Metal5 in OpenROAD's check, with its buffer
  joined to the pin only through Metal5. The chip's route to an input should join the chip's driver or a diode to
  the net below the block's pin layer, or the chip's antenna repair should read the hand-off LEF's areas.
- Under a strict reading of the kit's antenna rules, in which a metal counts toward a gate's ratio until a diffusion
  joins the net at that metal, the block's GDS has one gate over the limit: 205.9 against 200 at Metal3, inside the
  SRAM ``u_combiner.u_ack_state.u_macro`` behind ``A_DIN[53]``, whose driver joins only through Metal4. The kit's
  deck and OpenROAD's check (195.7) pass it; ``make antenna-strict`` shows it (run record antenna-strict). The
  partition has no such gate.
- Power (200.05 mW for the top with its four partitions, release-1) is computed at the typical corner from the
  activity of the bench's workload run, and the static drop with ideal supplies at the block's pins, so both are
  estimates for the chip's own analysis.
- The result latency of six cycles is measured by the project's own monitor on the RTL and on both levels'
  netlists, without logic delays, and only for results that meet no other request in the combiner.
- The testbench's own weaknesses, which cases it cannot observe, and the surviving mutants with their reasons are
  listed in the verification chapter.
