signoff-antenna-1: first whole sign-off run of the partition
============================================================

``signoff run signoff/ackdet_antenna.toml`` on the routed partition of route-1 (RTL of commit 923d029 with scan
stitched by the flow, clock tree, routing, fill and GDS). It was the first run in which the partition met setup and
hold at every corner and in both modes with extracted parasitics, and it gave the list of what remains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.178 ns
   * - hold slack, worst of all modes and corners
     - +0.050 ns
   * - clock latency, clock skew
     - 1.53 ns, 0.18 ns
   * - cells as placed, utilization of the routed database
     - 24,164, 54.2% (52.1% as placed)
   * - power on the workload
     - 33.8 mW, of which 13.0 mW clock and 6.6 mW macros
   * - static drop, over the TopMetal1 pins
     - 0.05%

Passed: lock, design, size, equiv, placement, antenna, parasitics, corners, slack, grid, constrained, clocks,
bench, coverage, routing, macros, power, gatesim, lvs, ir, rtl and drc (the kit's main and extra rules).

Failed, with the cause:

- structure: the five result bits that the word format fixes at zero are constant outputs. They are now listed
  with their reason.
- crossings: the configuration listed no crossing. The four schemes (ready and the FIFO pointers as
  synchronizers, the FIFO words as qualified data, and the two reset crossings) are now listed.
- sdc: the scan ports carry the link budget in functional mode, which no port entry stated. Now stated.
- electrical::

      fail capacitance/func/slow_1p08V_125C: 12 pins over; worst g_lane[0].u_buffer.u_macro/A_DOUT[62] 98.64 fF (at most 64)
      fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[0].u_buffer.u_macro/A_DIN[36] 0.6088 ns (at most 0.5952)

  The read-data registers of the lane buffers are placed with the logic rather than at the macro pins, so each
  output pin drives a long wire. The placement must put them at the pins, as the plan says.
- exceptions: the bound from ``radio_rst_n`` to ``core_clk`` matches no path.
- mutants: 25 of 30 over all modules and 13 of 20 in control logic on the partition's draw, below the bars of 26
  and 14. The survivors are being answered with better tests.
- record: no ``runs/signoff.csv`` yet.

The drop of 0.05% rests on ideal supplies at the partition's own TopMetal1 pins, so it leaves out the top's grid,
which the top's own run measures.
