eco-6: the ECO round's hold repair on the routed top
====================================================

The ECO stage's hold repair had not run on a routed database, because sign-off found no hold miss. This round
forced it with ``make eco-top ECO_VARIANT=eco-hold ECO_HOLD_MARGIN=0.25`` on the routed top of signoff-top-8 (sources
of commit 684279d), so that every endpoint with less than 0.25 ns of hold slack at the fast corner was repaired by
buffer insertion on routed nets. The setup margin stayed at 0.2 ns, which nothing missed. The delivered layout stays
the flow's own.

The round read the sign-off parasitics and found sign-off's slacks. Hold repair then worked through the endpoints
and inserted buffers on the scan and link register inputs of the top::

    eco: before the edits, worst setup slack 0.692 ns, worst hold slack 0.153 ns
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4677 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: after the edits, worst setup slack 0.510 ns, worst hold slack 0.213 ns (changed nets estimated)
    eco: 4548 cells new or resized, 0 removed, 45415 held in place
    eco: wires of 40359 nets removed

The repair table shows no resized cell, so the 4,548 changed cells are all new hold buffers (cell area +1.2% in
the repair's own count). Legalization moved them by 0.5 um on average and 43.1 um at most, with every other cell
held in place. The margin of 0.25 ns was not reached (RSZ-0064) because the last endpoints, on
``u_decision_queue.group_entry``, stopped at 0.213 ns.

Buffer insertion did not meet RSZ-0074, which stopped setup buffering in eco-5. A hold buffer splits one load off
an existing net, and incremental global routing gave the new net and the shortened one complete guides, whereas
setup rebuffering rebuilt whole nets from guides that reached only some of their pins. No change to the stage was
needed. The route stage converged as in eco-4 and eco-5:

.. list-table::
   :header-rows: 1

   * - Detailed route of the top
     - first pass
     - passes to zero
     - antenna rounds
     - route stage
     - ECO stage to GDS
   * - eco-4 (no edit)
     - 12,442 violations
     - 5
     - 3 (19, 2 and 1 nets)
     - 17.5 min
     - 25 min
   * - eco-6 (4,548 hold buffers)
     - 13,229 violations
     - 7
     - 2 (28 and 4 nets)
     - 20.4 min
     - 26 min

The antenna check after the last round found no net or pin violation. Sign-off of the ECO layout
(``signoff run signoff/ackdet.toml -D variant=eco-hold -D partition_variant=base -j 6``, with the bench of commit
3a1cd6f) passed every check but the record, which compares against the flow's layout::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 8.9697e+05, recorded as 8.2248e+05 (within 1.64e+04)
            fail setup_slack_ns: 0.50659, recorded as 0.69182 (within 0.174)
            fail wire_length_um: 2.6503e+06, recorded as 2.5919e+06 (within 5.18e+04)
    SIGNOFF FAIL ackdet (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, worst corner)
     - signoff-top-8 (flow)
     - eco-6 (hold margin 0.25 ns)
   * - setup slack
     - +0.692 ns
     - +0.507 ns
   * - hold slack
     - +0.153 ns
     - +0.201 ns
   * - cell area
     - 822,480 um2
     - 896,970 um2
   * - wire length
     - 2,591,896 um
     - 2,650,300 um
   * - power
     - 200.05 mW
     - 200.13 mW

The record's failure is the expected result of an ECO that adds 9% of cell area on purpose, and it is not a fault of
the layout: timing, routing, antenna, DRC, LVS, power and IR drop all pass. Sign-off's hold slack is 12 ps below the
repair's estimate of 0.213 ns and its setup slack 3 ps below 0.510 ns, so the estimate from sign-off parasitics
with the changed nets estimated is close. A margin that large is not a sensible repair for this block, whose
sign-off hold slack is already +0.153 ns. It served only to put thousands of buffers on routed nets at once.
