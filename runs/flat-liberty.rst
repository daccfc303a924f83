flat-liberty: why flat timing reads the top's worst path slower than sign-off
==============================================================================

Flat timing on signoff-top-7 and signoff-antenna-7 gave the top's worst setup path 0.163 ns less slack than the
top's own sign-off, on a path that stays inside the top::

    sign-off  g_link[0].u_result_receiver.count[0]$_DFF_PN0_/Q to u_combiner.s1_soft_ack[11]$_DFF_PN0_/D   +0.692 ns
    flat      same path                                                                                    +0.529 ns

Both read the same netlists and the same SPEF files that sign-off extracted. Reading the parasitics once instead
of twice, and leaving out the file that joins the nets across partition pins, changed nothing on this path. The
cell library did: flat timing reads the kit's standard-cell Liberty (revision 0.1.4, November 2025), while the flow
reads the copy in its platform (revision 0.1.3, June 2025). Revision 0.1.4 gives every input pin a range of
capacitance, and timing takes its maximum::

    Net g_link[0].u_result_receiver.count[0]
     Pin capacitance: 0.0167-0.0217
     Wire capacitance: 0.0075

The first net of the path then carries 29.1 fF in flat timing and 26.4 fF at sign-off, and every stage of the path
is a little slower. The clock arrivals differ as well (launch 4.334 against 4.297 ns, capture 12.436 against
12.470 ns), since the tree's buffers see the same ranges.

With the flow's revision 0.1.3 in its place and nothing else changed, flat timing gave the path +0.6918 ns, the
sign-off figure to the picosecond, with the same clock arrivals. The difference is therefore the library revision
alone.

.. list-table::
   :header-rows: 1

   * - Timing of the path (func, slow)
     - Slack (ns)
   * - sign-off (signoff-top-7)
     - +0.692
   * - flat timing, kit Liberty 0.1.4 (as committed)
     - +0.529
   * - flat timing, platform Liberty 0.1.3
     - +0.692

Flat timing keeps the kit's revision, which is the more pessimistic of the two, and the integration notes say so.
The two decision-port paths that were also read (``dec_ready`` to ``u_decision_queue``) agree within 4 ps between
sign-off and flat timing on revision 0.1.4, and are 0.14 ns better on revision 0.1.3. Port paths were not
examined further. The flow itself still implements on revision 0.1.3; a rebuild on 0.1.4 was not made.
