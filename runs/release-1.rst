release-1: release 1.0 from a clean checkout of commit 1021a13
==============================================================

Commit 1021a13 (tag ``v1.0``) was cloned into a new folder with an empty build folder, and ``make -j2 signoff
SIGNOFF_ARGS=--record`` ran there at the Makefile's fixed 8 threads for the flow and 6 for each sign-off run. It
built both levels from synthesis to GDS and views, signed off both, and ran the project's own scripts. Then
``signoff run signoff/NAME.toml --release`` ran at both levels on that build, each with its own ``--out``, and
``make handoff`` wrote the views, which were read back as the chip team would read them.

Sign-off
--------

The tool's last lines, from ``make signoff``::

    SIGNOFF PASS ackdet_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ackdet: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

and from the release runs, under the release bars::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ackdet_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ackdet: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock group has nothing to compare in a folder outside the project's own checkout, so it reads N/A there;
``signoff lock`` passes in the project's own checkout. The goals judged the outline (``die_area_um2`` 1,368,954 um2 against 1,369,000
for the partition and 7,946,049 um2 against 7,947,000 for the top). The record check of the release runs compared
against ``runs/signoff.csv`` as this build's ``--record`` had written it. Against the file committed in 1021a13
(signoff-8) one figure moved, the top's power from 200.055 to 200.046 mW, from the ``workload`` case that the
generator wrote again for the order rule. Nothing was waived and ``signoff/pending`` is empty. Both release runs
note what they leave out: DRC inside the kit's SRAMs (black boxes), the kit's extra rules ("this is a release of
over 10,000 cells") and density.

Every project script passed: flat timing of both modes and corners and its bad input, the budget table, the scan
shift through all 20 chains of the top (424, 831, 832 and 832 flops in each partition and 1,564 in each of the
top's four) and its cut chain, the targets, the floorplan checks, the four-state simulation and its undriven resets,
and the result latency on the RTL and on the synthesized and final netlists of both levels with its delayed write.

.. list-table::
   :header-rows: 1

   * - Figure (worst corner of both modes)
     - ``ackdet_antenna``
     - ``ackdet``
   * - setup slack
     - +0.957 ns
     - +0.692 ns
   * - hold slack
     - +0.081 ns
     - +0.153 ns
   * - port-register skew
     - 0.030 ns
     - 0.138 ns
   * - clock latency, mean
     - 1.520 ns
     - 3.975 ns
   * - static drop, worst rail
     - 0.037%
     - 0.458% (0.495% with the partition's)
   * - power, typical corner
     - 33.75 mW
     - 200.05 mW
   * - cells as placed
     - 24,081
     - 44,767 (141,091 with four partitions)
   * - lines and branches covered
     - 98.7%, 96.3%
     - 99.2%, 97.1%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - flat timing, both levels
     -
     - setup +0.529 ns (func, slow), hold +0.075 ns (fast)
   * - result latency without contention
     -
     - 6 cycles in every run, RTL and netlists

Stage times
-----------

The flow stages in seconds, from the flow's own summaries. Detailed routing is most of both.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ackdet_antenna``
     - ``ackdet``
   * - synthesis
     - 13
     - 16
   * - floorplan
     - 10
     - 21
   * - placement
     - 141
     - 299
   * - clock tree
     - 56
     - 233
   * - global route
     - 102
     - 205
   * - detailed route
     - 325
     - 1,230
   * - fill and final report
     - 67
     - 138
   * - total
     - 714
     - 2,142

On the clock: the run started at 06:20:54 UTC. The partition's GDS and views were written by 06:33:35, and its
sign-off ran beside the top's flow until 06:48:34. The top's GDS was written at 07:09:42 and its sign-off ended
at 07:26:28. The project's scripts took until 07:47:57, most of it the latency check on the four netlists, so
``make signoff`` took 1 h 27 min. The release runs took 14 min (partition) and 18 min (top) side by side.

Every database of this build, from synthesis to the final layout of both levels, is equal byte for byte to the one
in the working build folder, except the top's global-route database (record repeat-grt) and the GDS files, which
differ in the time stamps of their library and structure records.

Hand-off views, read back
-------------------------

A fresh OpenSTA session for each mode and corner read the block's netlist ``ackdet.v``, the partition's hand-off
Liberty for the corner, the platform's cell Liberty and the kit's SRAM views, the block's hand-off SPEF and SDC.
A session of the same kind read the partition's own netlist, SPEF and SDC.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Setup, slow (ns)
     - Sign-off (ns)
     - Hold, fast (ns)
     - Sign-off (ns)
   * - ``ackdet``
     - func
     - +0.6984
     - +0.6918
     - +0.1514
     - +0.1530
   * - ``ackdet``
     - shift
     - +26.0382
     - +26.0322
     - +0.1514
     - +0.1529
   * - ``ackdet_antenna``
     - func
     - +0.9735
     - +0.9570
     - +0.0873
     - +0.0808
   * - ``ackdet_antenna``
     - shift
     - +4.8218
     - +4.8218
     - +0.0874
     - +0.0808

The views reproduce sign-off within 17 ps. The difference is the register that each port delay counts from.
Sign-off chooses it in each corner's own session with its extracted parasitics (at the partition's slow corner
``g_lane[1].u_lane.g_slot[0].u_context.pn_q[5]``, at its fast corner ``u_config.entry[0][49]``), while the hand-off
SDC is written once per mode from the flow's session, which chose ``g_lane[0].u_buffer.read_data[39]``. With
sign-off's own constraints of the corner in place of the hand-off SDC, the same views give +0.9570 ns setup and
+0.0808 ns hold for the partition, equal to sign-off, so the netlists, SPEF and Liberty views agree with it. The
top's and the partition's SPEF name the antenna diodes that the netlists leave out (3,981 and 53 warnings), so
their pin loads are missing in these sessions, as in flat timing.

The partition's LEF (1,638.72 x 835.38 um) has its 131 signal pins on their stated edges and layer, the sample and
radio pins on the west edge and every other signal pin on the east edge, each on Metal3, and its supply pins on
TopMetal1 (99 shapes each). The block's LEF (2,198.88 x 3,613.68 um) has its 182 signal pins on their stated edges
and layers (samples and radio pins west on Metal3, decisions east on Metal3, the rest south on Metal2) and none in
the keep-out. Its obstructions cover the keep-out, from (1,759.10, 2,710.26) to the north-east corner, on every
layer from Metal1 to TopMetal2, and its supply pins are on TopMetal2 (162 and 163 shapes).

Both GDS files open in KLayout with one top cell each, ``ackdet`` and ``ackdet_antenna``, of the LEF outlines. The
block's top cell holds four instances of ``ackdet_antenna`` in R0 at x = 30.24 um (y = 208.74, 1,063.86, 1,919.40
and 2,774.52 um) and the two 64x64 SRAMs, and the partition's cell holds its two 256x64 SRAMs and its 512x64.
Inside the keep-out the block's GDS holds only the outline shape on the boundary layer.

These reads were made on ``build/handoff`` of this build with short OpenSTA, Python and KLayout sessions kept outside
the repository. They are a read
of the views, not a check of the project, and they were not run on a deliberately broken view.
