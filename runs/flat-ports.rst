flat-ports: why flat timing read the port paths differently from sign-off
==========================================================================

Flat timing on the exports of signoff-top-7 and signoff-antenna-7 read the worst ``dec_ready`` setup path into
``u_decision_queue`` 0.144 ns kinder than the top's sign-off once both used the platform's cell library (revision
0.1.3). The path itself was the same cell for cell. Only the register that the input delay counts from had changed:

.. code-block:: text

    sign-off     u_decision_queue.entry[112][15]$_DFFE_PP_/CLK     4.1737   input external delay 8.4737   slack 0.7554
    flat, 0.1.3  u_combiner.setpoint_copy[682]$_DFFE_PN0P_/CLK      4.0298   input external delay 8.3298   slack 0.8994

The port's own delay (0.0072 ns behind the sg13g2_buf_4 driver), the input buffer (0.1730 ns), the data path to
``next_low[1]`` (2.6346 ns from the port), the capture clock (12.4955 ns), the setup time (0.3746 ns), the derates,
the uncertainty and the reconvergence credit (none) were equal to the picosecond, so the whole 0.144 ns is the
reference register. The top's SDC takes that register from ``at_mean_arrival``, the register nearest the mean clock
arrival. Sign-off times the top with the partitions and SRAMs as macros and averages the top's 6,260 registers
(3.975 ns at the slow corner). Flat timing averaged 16,294 clock pins, among them the partitions' 10,020 registers
(3.752 ns) and 14 SRAM clock pins (2.6 to 3.0 ns), and arrived at 3.836 ns. On ``radio_clk`` the shift went the
other way, because the top has two radio registers (1.330 ns) and the partitions 1,736 (1.668 ns). On the committed
flat timing with the kit's revision 0.1.4 the dec_ready path read 0.7510 ns, close to sign-off only because two
errors cancelled. The reference gained 0.114 ns, and the library took 0.077 ns in the data path, 0.040 ns in the
capture clock and 0.002 ns in the setup time. On other ports the reference error did not cancel, and flat timing
was kinder than sign-off on the core outputs in hold, on the sample inputs in hold and on the radio scan outputs in
setup, by up to 0.28 ns.

Flat timing now reads the top's constraints as sign-off's timer held them for the mode and corner (the effective
constraints under its timing folder), in place of the mode's SDC, so every port delay refers to sign-off's reference
register. That file gives capacitance in fF, and flat timing reads it with those units. The parasitics are now
read once, after the constraints. The old second read had followed a timing update, and without one in between a
file read twice added its networks to the first (wire capacitance of ``u_antenna0/net7976`` 0.1435 pF became
0.2871 pF). Flat timing also writes the worst setup and hold slack of every top port (``MODE_CORNER.ports.tsv``).
With revision 0.1.3 the fixed flat timing gives ``dec_ready`` +0.7554 ns setup and +0.7543 ns hold, as sign-off
does. All 169 pairs of port and check in func mode whose path stays inside the top are equal within 0.1 ps or
worse in flat timing.

Each cell is the worst slack in ns over both corners. Setup is worst at the slow corner and hold at the fast corner
in every row. Sign-off figures are the worst endpoint slack whose worst path starts or ends at a port of the group,
from sign-off's timing records, and flat figures are the worst path from or to each port. Flat timing uses revision
0.1.4 throughout, and ``scan_en``, ``test_mode`` and the resets' hold are held constant or false in both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Setup, sign-off
     - Setup, flat before
     - Setup, flat after
     - Hold, sign-off
     - Hold, flat before
     - Hold, flat after
   * - func
     - ``dec_ready``
     - +0.755
     - +0.751
     - +0.601
     - +0.251
     - +0.168
     - +0.197
   * - func
     - ``dec_data``, ``dec_valid``
     - +2.713
     - +2.558
     - +2.708
     - +0.195
     - +0.223
     - +0.194
   * - func
     - ``cfg_data``, ``cfg_valid``
     - +1.605
     - +1.577
     - +1.427
     - +0.255
     - +0.173
     - +0.202
   * - func
     - ``cfg_ready``
     - +3.566
     - +3.417
     - +3.567
     - +0.387
     - +0.418
     - +0.389
   * - func
     - ``sample*``
     - +53.811
     - +53.268
     - +53.584
     - +0.254
     - +0.331
     - +0.189
   * - func
     - ``scan_in``
     - +1.961
     - +1.664
     - +1.514
     - +0.231
     - +0.120
     - +0.149
   * - func
     - ``scan_out``
     - +1.930
     - +1.742
     - +1.892
     - +0.302
     - +0.331
     - +0.302
   * - func
     - ``core_rst_n``, ``radio_rst_n``
     - +8.014
     - +8.010
     - +8.010
     - no path
     - no path
     - no path
   * - shift
     - ``dec_ready``
     - +26.360
     - +26.356
     - +26.206
     - +0.251
     - +0.168
     - +0.197
   * - shift
     - ``dec_data``, ``dec_valid``
     - +28.317
     - +28.162
     - +28.312
     - +0.195
     - +0.223
     - +0.194
   * - shift
     - ``cfg_data``, ``cfg_valid``
     - +26.410
     - +26.382
     - +26.232
     - +0.255
     - +0.173
     - +0.202
   * - shift
     - ``cfg_ready``
     - +28.371
     - +28.222
     - +28.372
     - +0.387
     - +0.418
     - +0.389
   * - shift
     - ``sample*``
     - +27.086
     - +26.543
     - +26.859
     - +0.254
     - +0.331
     - +0.189
   * - shift
     - ``scan_in``
     - +26.766
     - +26.469
     - +26.319
     - +0.231
     - +0.120
     - +0.149
   * - shift
     - ``scan_out``
     - +26.032
     - +26.308
     - +25.992
     - +0.302
     - +0.331
     - +0.302

A flat figure may exceed sign-off's by at most 5 ps. Revision 0.1.4 moves the launch and reference branches of the
clock tree by different amounts, and on paths that stay inside the top this left flat timing at most 3.9 ps kinder
for a single port (``scan_out[16]`` hold) and 2 ps for a group (``cfg_ready``). With revision 0.1.3 the same
paths agree exactly. The worst flat figures did not move: setup +0.529 ns and hold +0.075 ns. Only func fast setup
moved, from +2.747 to +2.716 ns, because its worst path starts at ``dec_ready``. In the budget table, only the
partition pins that top ports drive changed in the after columns. Setup through ``sample_data`` and
``sample_strobe`` rose by 0.316 ns and hold fell from +0.331 and +0.341 to +0.189 and +0.199 ns. Setup through the
core bits of ``scan_in`` fell by 0.150 ns, and setup through ``scan_out`` moved by -0.316 to +0.150 ns with its
clock. The chapter itself was not regenerated.

Two things were left open. First, port paths that cross a partition pin are still kinder in flat timing when read
port by port, because sign-off ends them at the partition's Liberty view with its scalar pin constraints. Hold from
``scan_in`` into the partitions reads up to 0.111 ns kinder (``scan_in[8]``, 1.1325 against 1.0213 ns at the slow
corner), and hold from the partitions to ``scan_out`` up to 0.019 ns kinder. The group figures in the table are
not affected. Second, the budget revision was derived from flat results in flat-before, which carry the old
reference. Shifted by the change seen on the present layouts, they would give by the revision's rule a ``scan_in``
budget of about 5.8 ns in func (5.6 ns now), a shared input budget of about 12.3 ns in shift (12.1 ns now) and a
sample budget of about 46.8 ns in func (47.1 ns now). Those layouts are gone, so this was not rerun. The typical corner was not timed flat. The ``flat-timing-bad`` case (one partition net left out) still fails
as intended, and a missing constraints file fails with ``cannot read``.
