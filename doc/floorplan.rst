Floorplan, clocking and power
=============================

The block is one top rectangle with four identical antenna partitions in a column along its west edge. Every
figure in this chapter that comes from a run names it, and the runs are listed in the run records.

Partition
---------

The partition is a rectangle whose width is set by the two lane buffers side by side on the north edge and whose
height is set by the utilization of 52%, counted as standard cells and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 2 x 784.48 x 118.78 (lane buffers) + 784.48 x 191.34 (context memory)
     - 336,463 um2
   * - core width
     - 2 x 784.48 + 3 x 20 um channels, on the 0.48 um site grid
     - 1,629.12 um
   * - core height
     - (336,463 + 1.05 x synthesized cell area of the scan netlist) / 0.52 / width, rounded up to whole 3.78 um
       rows
     - 790.02 um with 316,676 um2 of cells (release 1.0: 827.82 um with 346,031 um2)
   * - die
     - core plus 4.8 um at each side and one row at top and bottom
     - 1,638.72 x 797.58 um (release 1.0: 1,638.72 x 835.38 um)

The factor 1.05 allows for the buffers that placement and repair add, so the placed utilization lands on the
target. The lane buffers sit on the north edge in R0, so their pins, which are all on the macro's lower edge, face
south into the lane logic. The context memory sits at the middle of the south edge in MX, its pins facing north
toward the scheduler and the context port. Sample capture is at the west edge beside the sample pins, and the link
ends are at the east edge beside the link pins. A third lane, if ``LANES`` were 3, would put its buffer in MX beside
the context memory.

Signals route on Metal1 to Metal5. The power grid is the Metal1 rails, Metal5 straps that cross the SRAMs' Metal4
supply pins, and TopMetal1 straps that are also the partition's supply pins.

Top
---

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core height
     - the user-state memories (64.36 um), a 140 um channel above them for their data wiring, four partitions
       of 797.58 um and three 20 um channels, in whole rows
     - 3,454.92 um (release 1.0: 3,606.12 um)
   * - die width
     - 10 um of margin and 20 um of rows west of the partitions for the sample pins' buffers, the partition and
       the 90 um gap, taken as four fifths of the width
     - 2,198.88 um
   * - keep-out
     - a fifth of the die width by a quarter of its height, at the north-east corner
     - 439.78 x 903.42 um
   * - gap beside ``u_antenna0``
     - between the partition's east edge and the keep-out
     - 90.14 um

The partitions stand in R0 from ``u_antenna0`` at the north to ``u_antenna3`` at the south, so each sample port
enters its partition straight from the west edge. The keep-out carries a placement blockage and a routing
obstruction on every layer. The gap beside ``u_antenna0`` carries that partition's east-edge nets south, and the
column east of the partitions below the keep-out carries the link wiring and the core clock trunk. The two
user-state memories lie in MX along the south edge with their pins facing north, and the combiner and packet
decoder are placed above them at the south-east corner. The link from ``u_antenna0`` is the longest, about 2.8 mm,
and its context sets the partition budget.

The top routes signals up to TopMetal1. Its grid is TopMetal2 across the whole block, joined to the partitions'
TopMetal1 supply pins, with TopMetal1 straps and Metal1 rails in its own cell areas. Static drop is shared out as
2% inside a partition and 1% in the top grid.

Clocks
------

``core_clk`` (8.695 ns) clocks all logic but sample capture and the write side of the sample FIFO, which run on
``radio_clk`` (101.725 ns). The clocks are asynchronous, and every crossing is a synchronizer or a Gray-coded FIFO
pointer whose data is held until the pointer has crossed. SRAM read data at the slow corner arrives 5.15 ns
(256x64, 64x64) and 6.42 ns (512x64) after the clock, and every SRAM output is registered at the macro's pins. SRAM
inputs need 0.85 to 1.05 ns of hold at the slow corner, so the clock tree clocks each SRAM about 0.8 ns ahead of
the registers around it, which also gives the read path that much more time.

In the partition the tree builder puts the clock gates on one tree and the free registers on another, and balances
the two with delay buffers ahead of the free registers' root. Those buffers would clock every port register later
than in release 1.0, so ``flow/ackdet_antenna/post_cts.tcl`` removes them, and the gated registers, later by that
delay, are covered by hold repair (record partition-g1).

The top's register tree is built in four steps, all in ``flow/ackdet/post_cts.tcl`` and the scripts it sources.
The tree builder spreads one H-tree over the bounding box of every top register, balanced against the partitions'
clock insertion from their views; its taps stand in the east column. The H-tree's upper levels fall over the
partition column, where the only rows are the 20 um channels between partitions, and a wire from a channel to any
register must run around a partition at about twice the length that the placement estimate assumes. The channels
are therefore closed to cells while the tree is built (``flow/ackdet/pre_cts.tcl``), which puts those levels in the
east column, and opened again afterwards. Clock wires over 300 um are then buffered.
The registers in the strip south of the partitions hang from east-column taps on wires of up to 1.5 mm, so every
leaf whose registers see the clock more than 0.25 ns after the median (``LATE_LEAF_LIMIT``, slow corner, placement
estimate) is moved to a branch of its own, built by quartering those leaves' bounding box, balanced level by level
and fed from the root trunk through buffers that bring its registers to the median. The two user-state SRAMs then
get their early branches. The port registers are those in the cone of each port other than the clocks, the resets
and the test ports, traced through every logic cell. One still more than 0.45 ns after the mean
(``PORT_SKEW_LIMIT``) gets a buffer of its own from a nearby early tree net of its own gate's subtree, while one more
than 0.35 ns ahead of the mean (``PORT_EARLY_LIMIT``) gets buffers in front of its clock pin (record
top-scan-delay). Before each hold repair of the stage, every scan input whose hold at the fast corner is short of
0.1 ns gets delay cells of its own, because the repair stalled on scan inputs into the SRAM wrappers' read data
registers (record release-1.1-2); at 0.25 ns the delay cells overflowed global route (record top-scan-delay).

Partition budget
----------------

The link ports are registered at both ends with only wire and buffers between. The first budget gave 6.1 ns
outside the partition on ``core_clk`` for every link port, which leaves 8.695 - 0.25 - 6.1 = 2.345 ns inside after
the setup uncertainty, since the route from ``u_antenna0`` was expected to need about 2.4 ns in the top at the slow
corner. The budget was revised once, from flat timing of all four instances with extracted parasitics of both levels
(signoff-top-5 with signoff-antenna-6). The top used at most 2.525 ns of a link budget (``res_valid`` from
``u_antenna3``), so each revised budget is the top's largest use of the ports that share it plus 0.5 ns, rounded up
to 0.1 ns. The budget chapter gives the derivation and the flat slack through every pin before and after.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, first
     - Output delay, first
     - Input delay, revised
     - Output delay, revised
   * - ``cfg_valid``, ``cfg_data``, ``res_credit``
     - ``core_clk``
     - 6.1 ns
     -
     - 2.3 ns
     -
   * - ``cfg_credit``, ``res_valid``, ``res_data``
     - ``core_clk``
     -
     - 6.1 ns
     -
     - 3.1 ns
   * - ``core_rst_n``
     - ``core_clk``
     - 6.1 ns
     -
     - 5.0 ns
     -
   * - ``sample_data``, ``sample_strobe``
     - ``radio_clk``
     - 46 ns
     -
     - 47.1 ns
     -
   * - ``radio_rst_n``
     - ``radio_clk``
     - 46 ns
     -
     - 46.9 ns
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in functional mode
     - ``core_clk``, ``radio_clk`` for chain 0
     - 6.1 ns
     - 6.1 ns
     - 5.6 ns
     - 5.9 ns
   * - every port in shift mode
     - shift clocks
     - 10 ns
     - 10 ns
     - 12.1 ns
     - 12.4 ns

The partition's ``core_rst_n`` feeds a local reset synchronizer, so the timed input reaches only two flops and the
reset tree starts from a local register with the whole cycle to spread.

Test
----

Scan flops replace every flop but the synchronizer stages, which stay off the chains. Each chain holds one clock
domain. A partition has four chains: chain 0 holds its 424 radio-domain flops and chains 1 to 3 its 2,495 core-domain
flops (831, 832 and 832). The top's own 6,256 flops form chains 16 to 19 (1,564 each), and the partitions'
chains reach the top's scan ports directly. The longest chain shifts in 1,564 x 40 ns = 62.6 us at 25 MHz (chain lengths from the scan shift of release-1).

Sizing
------

``LANES`` is 2. The first plan was 76,000 cells as placed, 12,000 in the top and 16,000 in each partition. The
first synthesis and placement with two lanes gave 22,842 cells as placed per partition and 36,284 in the top,
127,652 across all levels (run place-1). Three lanes add one lane of about 5,500 cells and one lane buffer per
partition, so two lanes, the smaller accepted value, come nearest the first plan. The signed-off layouts hold
4 x 24,081 + 44,767 = 141,091 cells as placed (signoff-antenna-8, signoff-top-8), and the plan is now about
141,000. Cells as placed are the standard cells of the final layout other than fill, decap, tap and antenna cells,
so they include the tie cells, the clock tree and every buffer that placement, the clock tree and global routing
add.

The tables below are written by ``make module-sizes`` from the synthesized netlists and the stage databases. The
synthesized netlist is flat. A flop keeps its register name behind the path of its module instance and is counted
in that module. A gate that synthesis left unnamed is counted in the module of the named net that it drives, else
in the module that most of its loads belong to, followed through other unnamed gates, else in that of most of its
drivers. An enable flop is one that synthesis mapped from a register with an enable. The kit has no flop with an
enable, so each of them has its multiplexer among the gates of its module. Area is the Liberty area at the slow
corner, and the totals match the statistics of synthesis. Macros and partitions are left out. The growth tables
count cells as the targets check does, from one stage database to the next, and a hold buffer is put on a scan
shift path when the chain of hold buffers that it belongs to ends at a scan data input.

.. include:: module_sizes.rst

The excess of 65,091 cells over the first plan falls about equally on the two levels, 32,767 in the top and
4 x 8,081 = 32,324 in the partitions, although the top is 3.7 times its plan and a partition 1.5 times. The
decision queue alone synthesizes to 14,350 cells, more than the whole top was planned to hold, and 3,001 of its
3,194 flops are enable flops. This confirms that the 128 words held in flops with an enable multiplexer on each
are the largest single cause. The combiner's per-user registers (1,358 flops) and the four result receivers
(1,207 flops) come next, and ``reset_control`` holds nothing but its three reset synchronizers. Of the 15,172
cells that the top gains after synthesis, 5,289 are hold buffers on scan shift paths, 5,146 are timing-driven
placement buffers and 4,249 are tie cells on the reset pins of flops without reset, because every flop in this
kit carries a reset pin. About three quarters of those tie cells and half of all the top's hold buffers serve the
decision queue's flops. In the partition the two finger lanes (``finger_lane`` with its ``lane_context``,
``lane_despread`` and ``lane_post``) synthesize to 13,118 of the 20,880 cells, and placement buffers and the clock
tree make up most of the 3,201 cells added after synthesis.
