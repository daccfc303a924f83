route-top-3, eco-top-1 and the decision queue's read
=====================================================

route-top-3 is the top of route-top-2 flowed again from the floorplan with the keep-out corner on the
manufacturing grid (commit 4b3beae, RTL of 135da3e). eco-top-1 is the ECO that was to fix the last misses of the
routed top on its database. Neither reached sign-off. They decided two changes: the decision queue's read was
split into two registered steps, and the ECO's fixes were moved into the flow.

route-top-3
-----------

Global routing ended without overflow and detailed routing with no violations, but the decision queue's read
path came out far slower than its estimate::

    global route report_worst_slack
    worst slack max 0.15

    (extracted, slow corner, at the start of eco-top-1)
    worst slack max -1.341
    worst slack min -0.112

    Startpoint: u_decision_queue.following_high[6]$_DFFE_PN0P_
    Endpoint: u_decision_queue.shown[21]$_DFFE_PN0P_
     2    0.07    0.44    5.28 ^ _39763_/Y (sg13g2_nand2_1)
     3    0.22    1.12    6.40 v _40952_/Y (sg13g2_inv_1)
     1    0.14    2.19   11.53 v _41026_/Y (sg13g2_nand4_1)
                         -1.34   slack (VIOLATED)

The same path had missed by 0.753 ns in signoff-top-1 and by 0.253 ns in signoff-top-2. Its 5,953 cells spread
over 1.6 mm of the east column (5% to 95% of them between y = 793 and 2,385 um), so the 128-way AND-OR tree
drives wires of up to 0.22 pF from single-strength gates, and the global-route estimate read those wires about
1.5 ns too fast. A placement region of twice the queue's cell area at the decision pins stopped global
placement, since the region then had no room at the placement density of 0.5::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

eco-top-1
---------

The ECO read the routed database, extracted it at both corners, gave port registers a clock branch, repaired
slew, setup and hold, legalized only new and resized cells and routed again the nets that changed. Repair reached
-0.154 ns on the queue's path by resizing alone (its buffering failed, RSZ-0075) and inserted 196 hold buffers.
Detailed routing then stopped twice. The first time the router refused its own diagonal steps at pins off its
tracks (DRT-1010), on nets at the top's ports and at the partitions, which were then routed again too. The second
time, after four rounds with over 400,000 violations, it stopped with pins that no guide reached::

    Error: g_link\[3\].u_result_receiver.link_data\[28\] 1 pin not visited #guides = 11
    [ERROR DRT-0206] checkConnectivity error.

The incremental global route had written no guides for the nets whose wires were removed. The ECO was not
pursued further.

Changes that followed
---------------------

- The decision queue reads its next entry in two steps: a registered choice within each of 8 groups of 16 by
  the low ring, then a choice among the groups by the high ring. The output register waits one cycle after each
  load, and after a write to the slot that it reads next, so at most one decision leaves every other cycle, far
  above the 128 decisions of a 1.25 ms group. All nine bench runs pass, and the reconfig run fails when either
  wait is left out. This is an RTL change after the freeze, made for the report above.
- The flow gives a register on a port path that the tree clocks more than 0.45 ns after the mean its own clock
  branch after the tree, from the nearest tree net that is early enough.
- The top's hold repair keeps 0.2 ns in hand and its repair of slew a margin of 40%.

A clean build of the partition at 8 threads was also compared with the partition of signoff-antenna-3: the two
differ (another netlist after repair, other Liberty figures). The partition of signoff-antenna-3 went through
stages run again by hand, so only a build by make from the committed files counts from here on.
