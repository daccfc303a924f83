route-top-2 and signoff-top-2: the top with its SRAMs clocked ahead
=====================================================================

The second routed top (commit 96551c5 for the settings, RTL of 135da3e) followed the misses of signoff-top-1. Its
flow differs from route-top-1 in four ways:

- ``test_mode`` is repaired with its case analysis lifted after global routing, because repair passed over the
  net that case analysis held at 0, and the eight antenna diodes at the partitions' pins on that net saw 4.3 ns of
  slew.
- Clock leaf wires over 300 um are buffered after the tree (``repair_clock_nets``), because the placement estimate
  timed the long branches across the partitions up to 0.7 ns early.
- Global routing runs 60 rounds of overflow removal.
- The top's two SRAMs lead their registers by 1.2 ns (``SRAM_CLOCK_LEAD``), and repair keeps 0.3 ns of setup
  margin, because extraction read the longest top paths about 0.45 ns slower than the global-route estimate.

The flow's own report after routing, with the kit's extraction rules at nominal capacitance::

    finish report_tns
    tns max 0.00
    finish report_worst_slack
    worst slack max 0.36

Global routing ended without overflow, detailed routing with no violations, and ``check_antennas`` found none.

signoff-top-2
-------------

``signoff run signoff/ackdet.toml`` ran the layout and timing groups on this database (drc, the function group
and the logic group were left out, since the RTL and netlist were unchanged). Grid, routing, antenna, power, ir,
lvs and levels now pass. The top's drop is 0.42% on VSS and 0.05% on VDD, LVS compared 142,481 instances, and
the levels check found the partition's PASS run on the same GDS. Slack, clocks and electrical still failed::

    fail setup/func/slow_1p08V_125C -0.25299 ns, u_decision_queue.following_high[4]$_DFFE_PN0P_/Q to u_decision_queue.shown[18]$_DFFE_PN0P_/D; 8 of 12522 endpoints miss
    fail hold/func/slow_1p08V_125C -0.15934 ns, u_combiner.write_power[50]$_DFF_PN0_/Q to u_combiner.u_power_state.u_macro/A_DIN[50]; 11 of 12519 endpoints miss
    fail hold/func/fast_1p32V_m40C -0.018868 ns, u_combiner.s1_soft_ack[0]$_DFF_PN0_/Q to u_combiner.s2_soft_ack[0]$_DFF_PN0_/D; 1 of 12519 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk 0.79808 ns (at most 0.5), u_combiner.u_ack_state.read_data[45]$_DFFE_PP_/CLK at 4.834, mean 4.036
    fail slew/func/slow_1p08V_125C 3 pins over; worst _24481_/B 2.605 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-1
     - signoff-top-2
   * - setup WNS, slow
     - -0.753 ns
     - -0.253 ns
   * - hold WNS, slow
     - -0.658 ns
     - -0.159 ns
   * - hold WNS, fast
     -
     - -0.019 ns
   * - slew over the limit
     - 8 pins, 4.3 ns
     - 3 pins, 2.6 ns
   * - VSS drop
     - 1.0098%
     - 0.415%
   * - cells as placed (top)
     - 38,117
     - 38,670

The SRAM lead worked on average but not at every register: the registers around ``u_power_state`` arrive between
4.46 and 5.37 ns, so the earliest still sees the SRAM too late for the 1.05 ns of input hold at the slow corner.
The port register that misses the skew limit is the last flop of scan chain 16, which drives ``scan_out[16]`` and
sits beside ``u_ack_state``, where the tree arrives late. These misses are small and local, so they were taken to
an ECO on the routed database (flow/eco.tcl) rather than to another pass of the whole flow.

Flat timing of this database (scripts/flat_timing.tcl on the exports of signoff-top-2 and signoff-antenna-3) ran
in both modes at both corners, with every loaded net annotated: setup -0.391 ns at the slow corner, on a path from
``g_link[1].u_result_receiver.count[0]`` to ``u_combiner.last_source[2]`` that the top's own timing puts 0.14 ns
better, and hold -0.222 ns slow and -0.050 ns fast, all on the top's own paths.

DRC was not run on this database. The DRC of signoff-top-1, read after that record was written, had found 58
TopMetal2 shapes and 29 supply pins 4 nm off the 5 nm grid where the grid straps end at the keep-out, and 12,288
Metal1 pin shapes off the grid inside the SRAMs of the merged partitions. The first came from the keep-out corner
at 0.8 of the die width, which is now snapped to the grid. The second lies in the kit's SRAM layout (cell
RM_IHPSG13_1P_BLDRV, 1,536 shapes in each partition's GDS) and was read before the partition's PASS run existed.
The decks take a macro of the project's own as checked once such a run exists on the same GDS, which the next DRC
of the top will show.
