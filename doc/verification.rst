Verification
============

The block is verified by one self-checking top-level testbench (``tb/ackdet_tb.sv``), written from the
specification and the reference model (``model/ackdet_model.py``) and not from the RTL. The generator
``tests/cases/make_cases.py`` draws each run's signals, configuration and events, asks the model for the expected
decisions, and writes a case file that the testbench reads. The testbench builds the antenna samples itself, drives
the configuration port, and checks every decision word, its timing window, the port protocol and the outcomes
after resets. It sees only the top-level ports. The partition is tested where it stands, through the same
testbench.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Radio clock
     - What it checks
   * - ``workload``
     - 101.725 ns
     - 64 users with four fingers on each of four antennas (1,024 fingers) over one power-control group, every
       decision against the model; prints ``fingers_carried`` and ``lane_occupancy_pct``, and gives the activity
       for power
   * - ``channels``
     - 20 ns
     - the decision queue stalled across two closes, with drops and the overflow flag; ``dec_ready`` toggled every
       cycle and at random; fingers at the largest delay spread; four long-code masks; ACKs that cross early, on
       the last repetition and never
   * - ``resets``
     - 20 ns
     - a radio reset and a core reset each alone in mid-traffic, an access in the first cycle after each, the
       outcomes of each reset, and equal results on all four antennas with strobes near the release
   * - ``reconfig``
     - 20 ns
     - fingers moved, re-timed, disabled and added under load, writes that meet a held finger, USER packets
       mid-group, unknown opcodes
   * - ``burst``
     - 101.725 ns
     - 256 fingers per antenna all due at once
   * - ``links``
     - 101.725 ns
     - configuration credits after short core resets, and one antenna's markers held back
   * - ``slow``
     - 500 ns
     - the sample FIFO filled by stopping the core clock
   * - ``groups``
     - 20 ns
     - eight closes with packet gaps, stalled markers and results labelled far ahead
   * - ``hold``
     - 20 ns
     - the radio clock stopped across a core reset and after a radio reset release
   * - ``rewrite``
     - 20 ns
     - bursts of finger rewrites every 200 samples: fingers that a lane may hold, fingers set behind so that
       their next batch is due at once and rewritten again after it is served, unknown-opcode packets queued
       behind writes that wait
   * - ``interrupt``
     - 20 ns
     - in mid-traffic, a core reset between a FINGER header and its payload and another between a USER header
       and its payload, with the rest of each packet dropped, ``cfg_ready`` low through the reset and the
       sweep, a header offered from the first cycle after the reset and held until it is taken, and the
       traffic after it against the model; then a radio reset while both lanes of every partition hold a
       finger, with every finger and user written again during the sweeps
   * - ``order``
     - 20 ns
     - two users with the same two results, +225 and -140 against a limit of 192, arriving 400 samples apart in
       opposite orders, by finger delay: an ACK decision for the user whose positive result comes first and none
       for the other

Before the clock gates the runs took about 15 s of processor time together. With the gates evaluated in simulation,
sign-off's bench check, which runs these twelve runs alone, noted 54 s and 63 s for them in two runs at the top and
62 s at the partition, on a loaded machine, against its guide of 40 s, so its gate-level and mutant runs are slower.
The runs of the next section run in its coverage and mutant checks. In the top's coverage check the first four took
8 s together (``single`` 1.2 s, ``together`` 3.2 s, ``behind`` 2.2 s, ``header`` 1.6 s), and run alone ``inserted``
took about 3 s and ``restart`` 39 s of wall time. Each of the four ``period`` runs took 22 s to 26 s of wall time
on the RTL, with three or four runs at once (about 0.3 million core cycles each). A run passes only when its last line is ``BENCH PASS``.

The bench's searcher follows the rule of the interface chapter at every reset: it drops the words of the packet
in progress that were not taken and starts again with a header. In ``links`` this drops 39 words that earlier
versions of the bench sent after its resets.

Extra runs
----------

The registers of every lane stage have clock gates of their own, enabled exactly when they load, and the valid bits
stay on the ungated clock. A slot keeps its finger until the result sender has taken its result. Three more runs
check a lane whose last result waits at the result sender and that loads no finger after it (case G4 of the design
review). A gate that froze such a result would leave it unsent, or send it more than once, and the decision of its
user would change. A fourth run, ``header``, holds back the payload of a USER packet across a close. Two more
check the partition's short PN generators across the inserted zero (``inserted``) and a finger written as soon as
the credits allow after a core reset alone (``restart``). The last four take every lane slot of every partition
across each state at which a short PN zero detect with one bit stuck at 0 would fire, and across the run of zeros,
at both code steps of the cycle.

The zero detect of a code step fires on states 0 and 1. With state bit ``k`` stuck at 0 it also fires on
``1 << k`` and ``(1 << k) | 1``, for ``k`` from 1 to 14, so 30 states of each code matter. In code order they span
27,735 chips of the in-phase code and 24,780 of the quadrature code. A run must stay within 16 groups of
power-control decisions, because the bench tells the decisions of a group apart only modulo 16, so the states are
split into two parts of about equal span (12,654 and 13,770 chips in-phase, 10,131 and 12,001 quadrature).
``period_first`` and ``period_second`` start each part of both codes at chip 2. Their odd runs start it at chip 3,
so every state meets the other code step. Each run ends after the close of the group that follows its last state.

Each antenna carries eight users with one finger each, in two sets of four (fingers 40 to 43 and 48 to 51). The
fingers of a set share a path, so they are due in the same scheduler pass, and the second set's path is 128 samples
later, so it meets the scheduler at another point of its pass. A probe in a copy of the RTL, not kept, showed
``period_first`` placing fingers 40, 41, 42 and 43 in lane 0 slot 0, lane 1 slot 0, lane 0 slot 1 and lane 1 slot
1 on every partition, and the second set likewise. Each finger kept its slot in at least 118 of its 126 batches. A finger whose code diverges keeps a pilot energy only from its
code that still matches, about a quarter of its own. The generator reruns the model with each of the 60 mutants of
the code steps (two codes, two steps, the run of zeros never inserted and 14 stuck bits) and sets each user's
setpoint to the middle of the widest range in which every mutant whose states fall within the run's part turns one
of the user's required power-control decisions. It fails when a mutant turns no decision of some user, or when a
mutant falls within no run.

.. list-table::
   :header-rows: 1

   * - Run
     - Radio clock
     - What it checks
   * - ``single``
     - 20 ns
     - three fingers of antenna 0 due in one pass of the scheduler. Lane 0 takes fingers 10 and 13, and lane 1
       takes finger 23 alone, whose result reaches the result sender in the same cycle as lane 0's second and
       waits one cycle. Every finger is written disabled before its next batch, so no lane loads again, and each
       user's power-control decision must count its one result exactly once
   * - ``together``
     - 20 ns
     - the same three fingers on all four antennas in batch 4 of group 1, within a cycle of each partition's
       marker for group 0. Lane 1's result reaches the result sender with the marker and goes first, and lane
       0's last result, a cycle later, waits behind the marker. Every link then carries three words at once,
       down to its last credit, as the close of group 0 begins, and the fingers are disabled. After the close
       of group 1 a lone finger of antenna 0 gives two more results, one of which the latency check judges
   * - ``behind``
     - 20 ns
     - the fingers, delays and strobe phases of ``together``, so that lane 0's last result on every partition again
       waits a cycle behind the marker of group 0. That result, of finger 163, belongs to a user of its own on each
       antenna (users 5 to 8), received on that antenna alone with a real channel gain, and it alone decides the
       user's ACK (antennas 0 and 2) or NAK (antennas 1 and 3): the whole result reaches the threshold, and its Q
       product alone does not. A result that changes while it waits changes its user's decision. The lone finger
       of ``together`` follows for the latency check
   * - ``header``
     - 20 ns
     - one finger of user 11 on antenna 0, with twelve results in group 0. The first configuration ends with a USER
       packet for user 12, whose setpoint would give those results the other power-control bit. The header of a
       USER packet for user 11 follows at once, and its payload, with user 11's settings again, only after the
       close of group 0, in a gap between the results of group 1. The packet takes effect with its payload, so the
       power-control decision of group 0 must count all twelve results at user 11's own setpoint
   * - ``inserted``
     - 20 ns
     - one finger of user 5 on antenna 0 and a transmitter sending pilot alone, with the run of 14 zeros ending at
       chip 300 of the in-phase code and chip 301 of the quadrature code, so that both inserted zeros fall in
       batch 2, one at each of the lane's two code steps per cycle. The setpoint gives group 0 a power-control bit
       of 0 that turns to 1 if batches 2 to 11 lose their pilot energy, as they do in a lane that misses the
       inserted zeros
   * - ``restart``
     - 101.725 ns
     - a core reset alone at sample 10,556, 200 samples before the marker of group 2, after which user 9 and its
       finger 17 on antenna 1 are written again at once, with a start 135 samples ahead of the reset. The close of
       group 2 realigns the user before the finger's first batch is due, so the power-control decisions of groups
       3 and 4 must count every result of the finger (11 and 24 results with finger 18, written 400 samples
       after the reset)
   * - ``period_first``
     - 20 ns
     - the first part of the states that a zero detect can mistake, from chip 2 of both codes, with eight users of
       one finger each on every antenna and decisions through group 9 (32,431 samples)
   * - ``period_first_odd``
     - 20 ns
     - the states of ``period_first`` one chip later, from chip 3
   * - ``period_second``
     - 20 ns
     - the second part, from chip 2, with the run of zeros of both codes, and decisions through group 9 (32,431
       samples)
   * - ``period_second_odd``
     - 20 ns
     - the states of ``period_second`` one chip later, from chip 3

The bench holds at most twelve runs, so the ten are an extra bench of the same testbench, listed in the sign-off
configuration of the top. The partition's lists ``single``, ``together``, ``behind``, ``inserted``, ``restart`` and
the four ``period`` runs;
``header`` tests the combiner, which the partition's bench holds as bench files, outside its draw. Sign-off runs
them in its coverage and mutant checks, not in its bench check, and they do not count in the figures that bind at a
release, which take the design's own bench alone. The latency check runs them as well, ``single`` and ``together``
on the RTL and on the synthesized and final netlists of both levels, ``behind``, ``header``, ``inserted`` and
``restart`` so far on the RTL alone. The design review names a run ``stall`` under a credit stall, which cannot be
made from the ports, and ``together`` comes as close as the ports allow.

``single``, ``together`` and ``behind`` place their results in one cycle only for the cycle timing of the lanes and
the scheduler in this RTL, which the specification leaves free. The gating check (Other simulations) fails when
one of them no longer leaves a lane idle behind a result that waited.

On the RTL from before the short PN codes inserted their zero, ``inserted`` ends with ``BENCH FAIL user 5 group 0
power-control bit 1 is wrong``. On the RTL from before the scheduler waited for the buffer writer's first word
after a core reset, ``restart`` ends with ``BENCH FAIL user 9 group 3 result count 4, expected 11 to 11``, because
the lane retires finger 17 as stale. Each run passes with the other fault alone. ``restart`` shows that fault only
while the scheduler reads the finger after its write and before the first sample word after ready. The scheduler
starts its pass at finger 0 when the partition's sweep ends, and the gap grows with the radio period. At the rated
radio period, the same case with the finger at index 3, 17 or 40 failed on the RTL from before the mend and at
index 60, 90 or 120 passed. At a radio period of 20 ns only indices 3 to about 8 failed, so the run keeps the
rated period.

Timing windows
--------------

The model gives every result and every configuration word a window, and a result or word outside it fails the
run. A finger's batch is due when its samples are in the buffer and the batch before it has been stored, so a
batch's latest result is the later of its due age (260 samples) and the latest result of the batch before, plus
the case's service time. Once a batch may be overtaken by the finger's next write, it and every later batch that
may still come due before that write are optional. A case in which a batch could be loaded after the largest age
of 1,000 samples is refused by the generator.

A write to a finger that a lane holds waits until the lane stores it, and the packets behind it wait with it. A
write whose window meets a time at which the model lets a lane hold the finger therefore gets 316 more cycles
(``HOLD_CYCLES`` in the generator): the batch in the lane's other slot and the finger's own, at the budget of
93.6 cycles a visit, rounded to 94, plus a close sweep of 64 users at one operation every two cycles. Every later
deadline of the bench's queue moves with it. A monitor bound to the context port, in a build outside the bench,
measured the longest hold of a lane slot at 132 cycles in ``rewrite`` and 150 in ``workload``, and eight writes
of ``rewrite`` that waited for a held finger, by up to 114 cycles.

Before these rules the generator stopped a finger's results at its first optional batch and gave writes no
allowance for a held finger. The ``rewrite`` case, generated that way, failed on the design as written
(``BENCH FAIL configuration word 560 not taken by sample 1912``), and with the allowance alone it failed on the
result count (``user 0 group 0 result count 100, expected 75 to 93``). Both were faults of the reference side, and
the case passes with both rules. The wider windows left 12 users of ``workload`` without a threshold that crosses
on one repetition only, so the generator then picks a threshold with one outcome over a range of repetitions,
which the bench checks as a range.

The model takes results in arrival order. A decision is required when some result crosses the threshold in
every order that the windows allow, even if the final sum lies below it, and a decision is refused when no order
gives it. Before this rule the model required a decision only when the final sum crossed, so ``order`` would
have passed with no ACK decision at all. With the rule ``workload.hex`` was generated again, with two more
decisions and new thresholds for a few users, and passes. With the expected ACK decision moved to the other user
of ``order`` the run fails (``BENCH FAIL unexpected ACK decision 80038000 for user 0 group 0``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
     - Run
   * - mutants over all modules
     - 28 of 30
     - 26 of 30
     - signoff-antenna-8, signoff-top-8
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
     - signoff-antenna-8, signoff-top-8
   * - line coverage
     - 98.7%
     - 99.2%
     - signoff-antenna-8, signoff-top-8
   * - branch coverage
     - 96.3%
     - 97.1%
     - signoff-antenna-8, signoff-top-8

Each decision's timing window has two ends. The case file gives the bench the earliest sample at which a decision
can leave and, for a required decision, the last: the queue's drain time (800 core cycles) after the model's latest
moment for the decision and after ``dec_ready`` stops being held low, the same allowance that makes the decision
required. The later end was added after signoff-top-5; a case written with a drain time of 80 cycles failed it
(``decision 56800000 left at sample 7746, after its deadline at sample 7745``), and the committed cases pass it.

Surviving mutants
-----------------

The draws of signoff-top-8 and signoff-antenna-8 (the same as in the runs before) leave eleven survivors. Three are proved equivalent by the
proofs below, and for the other eight the reason that no bench can catch them is given. None has a test that
catches it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Status
   * - top
     - ``decision_queue.sv:67``, ``accept`` stuck at 1 in ``write_at_next``
     - proved equivalent (``formal/decision_queue.sby``)
   * - top
     - ``sram_64x64.sv:36``, ``read_pending`` stuck at 1 (control)
     - proved equivalent from the second edge after the first read (``formal/sram_64x64.sby``)
   * - partition
     - ``lane_post.sv:96``, ``step == 3'd0`` inverted in ``new_estimate_i`` (control)
     - proved equivalent at the lane's outputs (``formal/lane_post.sby``)
   * - partition
     - ``context_port.sv:149``, ``take_store || take_config`` stuck at 0 in ``update_valid`` (control)
     - not observable at the ports, argued below
   * - top
     - ``result_sender.sv:84``, bit 1 of ``~selected`` stuck at 1 in ``waiting``
     - unreachable, argued below
   * - partition
     - ``lane_post.sv:26``, a bit of the saturation constant
     - unreachable, argued below
   * - both
     - lost resets of ``seen_update``, ``scan_grant`` (partition), ``config_grant``, ``align_valid`` and
       ``first_arrival`` (top)
     - not observable in functional mode, argued below

``make proofs`` runs the proofs in SymbiYosys by k-induction. Each is a miter of the module as written and a copy
with the mutant, made at run time from the RTL, with the same inputs and reset, and asserts that the outputs are
equal. The decision queue's outputs are equal in every cycle. The SRAM wrapper, with the kit's own model of the
macro, gives equal read data from the second clock edge after the first read, and the combiner sweeps both
memories after reset before it reads them. ``lane_post`` with the mutant differs in ``new_estimate_i`` and
``new_estimate_q`` in the cycle of step 1 alone, which ``finger_lane`` never reads, and that proof assumes that
no start comes while the post-processor runs and that its estimate inputs stay fixed for the eight steps. Both
assumptions are proved as assertions in ``finger_lane``, which in turn assumes the context port's return timing
(word 0 two cycles and word 1 three cycles after the grant), proved in a third run on ``context_port``. What the
proofs take as given is stated at the top of each ``.sby`` file: the same start contents of memories and
registers without reset in both copies, reset in the first cycle, and the wiring of the modules in
``ackdet_antenna``, which was read but not proved. ``make proofs-bad`` runs each proof with a mutant of the same
line that is not equivalent, and each must give a trace. With the lane gate tasks (Other simulations),
``make proofs`` takes 1 min 36 s and ``make proofs-bad`` 1 min 45 s, and CI runs both.

The draw was made on the RTL before clock gating. The proofs run on the gated RTL, where the function of each
mutated condition is found as follows:

.. list-table::
   :header-rows: 1

   * - Mutant of the draw
     - Place in the gated RTL
     - Mutant proved
   * - ``decision_queue.sv:67``
     - ``decision_queue.sv:79``, ``write_at_next`` as before
     - ``accept`` replaced by ``1'b1``
   * - ``sram_64x64.sv:36``
     - ``sram_64x64.sv:41``, enable of ``u_gate_read_data``
     - ``read_pending`` replaced by ``1'b1``
   * - ``lane_post.sv:96``
     - ``lane_post.sv:106``, enable of ``u_gate_estimate``
     - ``step == 3'd0`` replaced by ``step != 3'd0``

Every proof reads the clock gate wrapper with the project's behavioural model of ``sg13g2_slgcp_1``, and holds
``scan_en`` at 0 as in functional mode. Yosys (``formalff -declockgate``) moves each gated register onto the
ungated clock with the gate's enable, which is the value that the latch holds at the rising edge. A gate that
it does not match is left as a derived clock, which stops the run. The pass does not check the latch's
polarity, so a structural check of the model runs first (one latch open while ``CLK`` is low, and ``GCLK`` the
AND of ``CLK`` and the latch), and ``make proofs-bad`` shows that it rejects a copy whose latch opens while
``CLK`` is high.

The lane that loads a finger checks the context word again against the scheduler's choice
(``lane_context.sv:118``) and serves the new words or releases the finger. Without ``update_valid`` a stale due
decision is therefore undone in the lane, and a stale decision that the finger is not due only delays the finger
to the next scan, less than one pass later, which the specification allows. A case of about 1,000 disable and
enable rewrites that met the scheduler's read four times passed with and without the mutant, and was not kept.

``lane_post`` drops ``result_valid`` in the cycle after its result is taken and needs eight or more cycles for the
next, so lane 1 is never valid in that cycle and the extra ``waiting`` bit never changes which result is sent.
The saturation constant is reached only by a sum of +32768, which needs all 128 samples at -128 in I and Q with
equal spreading signs on every chip; equal signs force both short-code states to zero, and no long-code state then
gives the pattern.

Each lost reset is of a flop whose D input is 0 on every clock edge while its domain is in reset, and every
partition reset lasts at least two core edges, because it is released through two flops. The flop is therefore
cleared during reset as if it had its reset. Only a reset without a clock edge would show the difference, and
that needs ``test_mode`` at 1.

On the design's own bench, as ``--release`` runs it, the top's draw on the gated RTL left two more survivors, both
in gating logic and counted as control logic. The partition's own draw on the gated RTL, with the reset term in
every gate enable, left one in gating logic, also counted as control logic. The runs ``behind`` and ``header`` (Extra runs) were written for the top's two, and
``single`` catches the partition's:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Caught by
   * - top
     - ``lane_post.sv:195``, in ``u_gate_total`` the enable ``running && step >= 3'd2`` stuck at 1, in lane 0 of
       ``u_antenna3``
     - ``behind``: ``BENCH FAIL user 8 group 1 ACK outcome 0 is not among 100``
   * - top
     - ``combiner.sv:203``, ``s1_valid && s1_is_user`` stuck at 1 in the enable of
       ``g_setpoint_copy[11].u_gate_setpoint_copy``
     - ``header``: ``BENCH FAIL user 11 group 0 power-control bit 1 is wrong``
   * - partition
     - ``lane_post.sv:195``, ``!rst_n`` stuck at 1 in the enable of ``u_gate_total`` in ``g_lane[1]``, which in
       the top's bench is lane 1 of all four partitions
     - ``single``: ``BENCH FAIL user 3 group 0 ACK outcome 0 is not among 010``

With the first, the total reloads from the last product in every cycle after the run, so a result that waits at the
result sender leaves with its Q product alone. That lane's result in ``together`` waits one cycle, but one
antenna's changed value does not change its user's decision; with the same fault in every lane, ``single`` and
``together`` fail. In ``behind`` the same result alone decides user 8's NAK, which the mutant loses, and the run
fails at the close of group 1, whose power-control decision for user 8 carries no ACK outcome. With the second, the
setpoint copy of user 11 follows the packet decoder, which differs from the design only between a USER header for
that user and its payload write: the copy then holds the setpoint of the last payload taken. In ``header`` all
twelve results of group 0 and the close come between the two, with user 12's setpoint in the decoder, and user 11's
power-control bit turns.

The partition's mutant also leaves the total gate open in every cycle, so it has the effect of the first, in lane 1
of every partition. In ``single`` lane 1 of ``u_antenna0`` takes finger 23 alone, whose result waits one cycle at
the result sender. A monitor bound outside the bench, not kept, showed the total of that result reloading from 8,327 to -180 during
the wait, its Q product alone, and user 3's ACK outcome is then lost at the close of group 0. Lane 1 gives four
results in ``together`` and in ``behind``, none of which waits (same monitor), and none in ``header``, so those three
runs pass with the mutant.

The partition's draw also left two survivors in the short PN code steps. Survivor 3 holds ``state_run`` of
``u_step_pn_q`` at 0 in lane 1 slot 0, so the quadrature zero is never inserted there at an even chip. Survivor 20
holds ``state[9]`` at 0 in the zero detect of ``state_run`` of ``u_step_pn_i`` in lane 0 slot 1, a false insertion
when the in-phase state is ``15'h200`` or ``15'h201`` at an even chip. ``inserted`` runs one finger, in lane 0 slot
0, and no run passed the in-phase state ``15'h200`` or ``15'h201``. ``period_second`` catches survivor 3 and
``period_first`` survivor 20.

``tests/survivors/run.sh`` (``make survivors``) shows all five. It applies each mutant to a copy of the RTL by a
patch:

- ``tests/survivors/total_gate.patch``, which acts in lane 0 of ``u_antenna3`` alone, chosen by its hierarchical
  name, and says so at the start of the run
- ``tests/survivors/setpoint_copy.patch``, on user 11's copy alone
- ``tests/survivors/total_reset.patch``, which acts in every instance whose hierarchical name ends in
  ``g_lane[1].u_lane.u_post``, as the partition's mutant does in the top's bench, and says so once for each of
  the four instances
- ``tests/survivors/pn_q_run.patch`` and ``tests/survivors/pn_i_bit.patch``, which act in every instance whose
  name ends in ``g_lane[1].u_lane.g_slot[0].u_context.u_step_pn_q`` or
  ``g_lane[0].u_lane.g_slot[1].u_context.u_step_pn_i``, and say so once for each of the four

It builds the bench in Verilator with the kit gate's model, as the gating check does, and passes when ``behind``,
``header``, ``single``, ``period_second`` and ``period_first`` pass on the RTL and each fails with its patch, with
the lines above. With five patches it passed in 3 min
16 s, with four build threads, and ``make signoff`` and CI run it. In builds that were not kept, the first patch
moved to lane 0 of each other partition also fails ``behind`` (users 5, 6 and 7), and moved to lane 1 of
``u_antenna0`` it fails ``single``, through user 3. With the patches as drawn, ``single`` and ``together`` pass with
the first, ``interrupt`` with the second, each of ``behind`` and ``header`` with the other's patch, and
``together``, ``behind`` and ``header`` with the third. In sign-off's mutant check of run release-1.1-3, whose
extra bench holds these runs, all three are caught: mutant 105 of the partition's draw by ``single``, and mutants 100
and 102 of the top's by ``header`` and ``behind``. Under ``--release`` the check takes the design's own bench alone,
and there the three survive.

Known weaknesses
----------------

- A change in the scheduler's timing or order that stays within one scan pass cannot be seen at the ports, since
  the specification allows a finger to wait that long.
- ``rewrite`` runs at light load, about 27% of the lanes' chip work, because its service allowance must stay under
  one batch period. Its write deadlines add the hold allowance for every write that may meet a hold, so some fall
  about 117 samples after their burst.
- The hold allowance of 316 cycles is derived here, not stated in the specification. The longest hold measured is
  150 cycles.
- The latency check is not part of the sign-off bench, so ``signoff`` neither runs it nor sees its figure.
  ``make signoff`` runs it on the netlists after the sign-off runs, and CI runs it on the RTL only.
- The latency check judges only results that meet no other request, about a fifth of all results. A result that
  waits behind another request is not held to any bound.
- ``interrupt`` places its radio reset at a sample at which a monitor outside the bench saw both lanes of every
  partition holding a finger (samples 4775 to 4795). A change of the scheduler's timing can move those holds
  away from the reset without any run failing.
- A result whose window meets a core reset and that may therefore be lost is left out of the model's sums, yet it
  can still arrive before the reset and send a decision. The generator must keep such results away from a reset,
  as ``interrupt`` does by placing each reset in a gap between results.
- No run can make a link run out of credit from the ports, so a result waits at the result sender for one cycle
  at most. A lane gate that freezes only a result that waits longer passes every run, and the gating check's bad
  input is a miss. Both of its patches pass ``single``, ``together`` and ``behind``. ``lane_gate.patch`` is proved
  equivalent to the RTL, and ``early_store.patch``, which freezes a result held three cycles, is caught by the
  formal task ``early_store`` alone. That task ends at its first failure, so it does not show that a result held
  for a shorter time is never frozen.
- ``single``, ``together`` and ``behind`` make a result wait only with the cycle timing of the lanes and the
  scheduler in this RTL. A change that moves them off their case is reported by the gating check's monitor, and
  the runs must then be placed again. ``behind`` and ``single`` may then no longer catch a total gate stuck open
  (Surviving mutants), and the survivors check then fails.
- The ``period`` runs reach each lane slot only while the scheduler places a set of four fingers in the order that
  the probe saw. A finger whose set is split over two passes runs that batch in another slot, which happened in up
  to 8 of 126 batches per finger, and a state crossed in such a batch is then covered in that slot by the other set
  alone. The generator checks each mutant against every user's finger, not against the slot that runs it.
- The ``period`` runs see only the power-control bit. A diverged code keeps the other code's half of the pilot, so a
  decision turns only with the setpoints chosen for these cases, and a mutant that fires in a group's last batches
  is caught by the following group alone.
- ``header`` holds one USER header across one close, so it catches a stuck setpoint-copy gate of user 11 alone.
  The same fault in the copy of another user needs a header of that user held across a close of its own, and the
  draw may pick any of the 64 copies.
- The random starts catch a missing reset term at ``u_gate_entry_valid`` alone, and the other eight gates of their
  bad input are caught only by the reset-term check, which reads the RTL and not the netlists.
- The reset-term check counts a register with a synchronous reset as one without reset, so a gated group with a
  synchronous clear would be reported as not applicable. The specification allows no such group, and no check
  confirms that none exists.

Other simulations
-----------------

``tests/latency/run.sh`` measures the result latency that the specification gives for the combiner. It builds
the testbench in Verilator with a monitor (``tests/latency/result_latency.sv``) bound to ``ackdet``, which reads
``res_valid`` and ``res_data`` at the four partition instances and the enable, write and address pins of both
user-state macros, and it runs every bench run. A result launched by a partition's output register at edge L
meets no other request when no other word leaves any partition from edge L - 8 to L + 5, the distributed core
reset is high from L - 8 to L + 12, neither memory is accessed from L - 3 to L, and from then until the result's
write each memory sees exactly one read and one write, both of the result's user. For every such result the
monitor counts the edges from L to the edge at which both memories are written at that user's address, fails the
run (``BENCH FAIL result latency``) above six or without a write by L + 12, and prints ``FIGURE
result_latency_cycles`` with the largest count. A run that has results and none that meets no other request
fails. ``--netlist synth|final`` and ``--partition synth|final`` simulate the synthesized or final netlist of the
top or of the partition in place of its RTL, with cell models from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Build
     - Results judged
     - Latency
   * - RTL, all sixteen runs
     - 7,238 in fifteen runs (``links`` sends no result)
     - 6 cycles in every run
   * - synthesized netlists of both levels, all twelve runs
     - 7,218 in eleven runs
     - 6 cycles in every run
   * - final netlists of both levels, all twelve runs
     - 7,218 in eleven runs
     - 6 cycles in every run

Its ``--bad`` mode patches a copy of the RTL so that the memories are written one cycle after the write register
(``tests/latency/delay_write.patch``) and runs ``resets``, which must then fail on the latency check itself
(``BENCH FAIL result latency: result of user 4 from antenna 0 launched at core edge 5823 is written 7 cycles
later, above 6``). The check runs outside the sign-off bench, whose runs may not reach inside the design and
whose gate-level runs rename every instance and net of the netlist. CI runs both modes on the RTL, and
``make latency``, which ``make signoff`` runs, adds the synthesized and the final netlists of both levels. The RTL
row is the gated RTL, in which ``single``, ``together`` and ``behind`` add one judged result each and ``header``
seventeen. The netlist rows give ``make latency`` on the layouts of signoff-top-8 and signoff-antenna-8, with the
twelve runs of release 1.0.

``tests/gating/run.sh`` builds the RTL in Verilator with the kit gate's model and a monitor
(``tests/gating/last_result.sv``) bound to every lane, and runs the extra bench's runs of waiting lanes,
``single``, ``together`` and ``behind``; it fails when one of them is not listed. Each run must pass, and in each
some lane must take no finger for 1,000 cycles after a result that waited at the result sender, or until the run
ends. The monitor prints a line for every such lane, and a run without one fails the check, because it no longer
reaches its case. On the RTL ``single`` gives one such lane, ``together`` four and ``behind`` four. ``make gating``
runs the check, and ``make signoff`` and CI run it too.

Its ``--bad`` mode applies a patch to a copy of the RTL, and every run must then fail, or hang for 600 s. Two
patches give the result stage of ``lane_post`` (``result_valid``, the soft-decision total and both energies) a gate
that follows only whether the lane holds a finger (``held_valid`` of ``finger_lane``). Each of those registers
keeps its load condition as an enable, as under one coarse lane gate. In ``tests/gating/lane_gate.patch``, the
default, that is the whole change. ``tests/gating/early_store.patch`` also lets the slot store its finger as soon
as its result is out, not once the result is taken, and keeps the result's finger fields in ``lane_post``. That is
the order in which the failing case of G4 is written, and without the gate it passes all fourteen runs.
``make gating-bad`` applies each patch and passes only when every run fails on each.

.. list-table::
   :header-rows: 1

   * - Build
     - ``single``
     - ``together``
     - ``behind``
   * - RTL
     - ``BENCH PASS``, one lane idle after a waiting result
     - ``BENCH PASS``, four lanes
     - ``BENCH PASS``, four lanes
   * - ``lane_gate.patch``
     - ``BENCH PASS``, one lane
     - ``BENCH PASS``, four lanes
     - ``BENCH PASS``, four lanes
   * - ``early_store.patch``
     - ``BENCH PASS``, one lane
     - ``BENCH PASS``, four lanes
     - ``BENCH PASS``, four lanes

Neither patch is caught by the runs. The check ends with ``GATING FAIL: +test=single +radio_ns=20 passes with the
patch`` and the same lines for ``together`` and ``behind``, on each patch. A monitor outside the bench saw no cycle
in any of the fourteen runs in which a lane held no finger while its result stage ran or held a valid result, and
no result in the fourteen runs waits more than one cycle (same monitor), nor in ``behind`` or ``header`` (a monitor
of the same kind). A third patch, not kept, whose gate follows only ``running``, freezes every result, and both
runs fail on it (``BENCH FAIL unexpected ACK decision``), so the runs do catch a result that is frozen from its
first cycle. ``make gating-bad`` fails, and neither ``make signoff`` nor CI runs it.

The formal tasks of ``formal/lane_gate.sby`` settle both patches on one lane. They take ``finger_lane`` from reset
with ``lane_post`` inside, in the environment of the ``lane_post`` proofs (Surviving mutants). The environment's
assumptions are reset in the first cycle and the context port's load return timing, proved on ``context_port``, and
the buffer read return is modelled as in ``ackdet_antenna``. ``result_ready`` and every other lane input are free.
``formal/patched.sh`` applies a patch to copies of the RTL files that it names, at run time and without fuzz, and
renames their modules so that the copy can sit beside the RTL in one miter.

.. list-table::
   :header-rows: 1

   * - Task
     - Run by
     - Claim
     - Result
   * - ``invariant``
     - ``make proofs``
     - the lane holds a finger (``|held_valid``) in every cycle in which ``lane_post`` runs or holds
       ``result_valid``, by k-induction with the environment's own invariants
     - proved, 1 s
   * - ``equivalence``
     - ``make proofs``
     - the RTL lane and a copy with ``lane_gate.patch`` have equal registers and outputs in every cycle, by
       k-induction, with the code steps cut
     - proved, 29 s
   * - ``early_store``
     - ``make proofs-bad``
     - the same miter, code steps cut, with ``early_store.patch`` gives a trace in which ``result_valid`` differs
       (bounded to 100 cycles)
     - trace, failing at step 90, 30 s
   * - ``invariant_bad``
     - ``make proofs-bad``
     - the invariant, without the environment's own invariants, on a lane whose slot leaves ``POST`` in the last
       step of ``lane_post``, gives a trace (bounded to 100 cycles)
     - trace, failing at step 89, 29 s

The registers that ``lane_gate.patch`` moves behind the lane gate load only while ``lane_post`` runs, or, for
``result_valid``, while it runs or holds a result. By the invariant the gate is open in every such cycle, and the
equivalence task confirms that the patched lane matches the RTL in every register. ``lane_gate.patch`` is therefore
not a fault, and no run can fail on it. The invariant of the ``lane_post`` environment task that the slot of a busy
``lane_post`` is in ``POST`` already implies the claim, which the invariant task states on its own. The equivalence
task assumes the assertions of the invariant task, which are proved for the same lane from reset, so that one
induction step suffices. With the copy of ``early_store.patch`` in its place, that induction fails.

The miter cuts every code step (``lane_code_step``) to a free value and assumes only that the two lanes' steps give
the same next state when their code registers are equal. The proof then covers any code step function, the RTL's
among them. Without the cut, the induction step on the short PN steps with their inserted zero ran past the
time-out of 600 s with z3 and with yices, where the steps without it had taken 29 s.

In the ``early_store`` trace, read before the code steps were cut (the task still fails at step 90), the last step of ``lane_post`` comes at step 85, and the result is valid from step 86
with ``result_ready`` low until step 88. Meanwhile the patched slot stores its finger (``STORE`` at step 86, grant
at step 87, ``LEAVE`` at step 88), so at step 89, when ``result_ready`` is high, the patched lane holds no finger
and its result stage is not clocked. At step 90 the RTL has dropped ``result_valid`` while the copy still shows it,
and the patched lane has taken a new finger, so its gate opens again and the word already taken is offered a second
time. A result held three cycles at ``result_ready`` low and taken in its fourth cycle is thus frozen, and no trace
of the miter fails before step 90. Up to the first result the two lanes run alike, so the task assumes their
registers equal until then. That only narrows the search, and without it the search did not end within 5 minutes.
The ``invariant_bad`` trace shows the same order of events on one lane, with no finger held at step 89 while
``result_valid`` is still high.

``tests/four_state/run.sh`` simulates the RTL in Icarus with four-state values and fails when ``cfg_ready`` or
``dec_valid`` is unknown after reset, or ``dec_data`` is unknown while ``dec_valid`` is high. Its ``--bad`` mode leaves
the reset pins undriven and must fail. ``tests/scan/run.sh`` shifts a pattern through every chain of the final
netlists of both levels, with ``test_mode`` and ``scan_en`` at 1, and compares what comes out. All 20 chains of the
routed top, 17,932 scan flops with the partitions', pass on signoff-top-8, and its ``--bad`` mode cuts a chain and
must fail.

``tests/random_start/run.sh`` builds the whole RTL and the testbench in Verilator, with the kit gate's model and
the SRAM models, and runs every bench run from four starting states: random values on seeds 1, 2 and 3
(``+verilator+rand+reset+2 +verilator+seed+N``) and all ones (``+verilator+rand+reset+1``). Every one of the 48 runs
must end in ``BENCH PASS``. The bench and sign-off's bench start from zeros, while sign-off's gate-level simulation
starts the partition's RTL from random values. A partition reset that is low from the first instant then has no
falling edge, and a register with an asynchronous reset behind a gate that is shut during reset keeps its random
value. On the RTL all 48 runs pass in 2 min 37 s, four at a time. ``make random-start`` runs the check, and
``make signoff`` and CI run it too.

Its ``--bad`` mode applies ``tests/random_start/no_reset_term.patch`` to a copy of the RTL, which removes
``|| !rst_n`` from the enables of ``u_gate_entry_valid`` in ``config_receiver``, ``u_gate_sweep`` in
``context_port`` and the seven gates of ``lane_post``. The check must then fail with at least one run in
``BENCH FAIL``. ``make random-start-bad`` passes only then, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Start
     - RTL
     - ``no_reset_term.patch``
   * - seed 1
     - 12 of 12 pass
     - 12 of 12 pass
   * - seed 2
     - 12 of 12 pass
     - ``workload`` fails
   * - seed 3
     - 12 of 12 pass
     - ``workload``, ``channels``, ``resets``, ``reconfig``, ``burst`` and ``order`` fail
   * - all ones
     - 12 of 12 pass
     - 12 of 12 pass

With the patch, 7 of the 48 runs fail, in 2 min 7 s to 2 min 32 s. On seed 3 ``burst`` ends with ``BENCH FAIL user 0
group 0 result count 150, expected 160 to 160``. A monitor outside the bench, run with ``order`` on seed 3, shows
the reset of ``u_antenna3`` low from the start and never falling, and its ``entry_valid`` still ``10001100`` when
the reset is released. From all ones every partition reset falls at time 0, so that start catches nothing here. All
seven failures come from ``u_gate_entry_valid``. A patch of that gate alone fails the same seven runs with the same
lines, and a patch of the other eight gates alone passes all 48, so the check does not cover a missing reset term at
``u_gate_sweep`` or in ``lane_post``.

``tests/reset_term/run.sh`` checks the reset term of every gate from the structure of the RTL. It elaborates each
level in Yosys (``read_slang``) with the kit's SRAM macros and ``sg13g2_slgcp_1`` as black boxes, and the
partition as a black box in the top, and flattens it. For each gate it collects the registers clocked from the
gate's output and takes their asynchronous reset with its active level. A gate whose registers have no
asynchronous reset is reported as not applicable, and a gate whose registers have different resets fails. For
every other gate, Yosys ``sat`` proves that the enable is 1 whenever the reset is asserted, on the enable's
combinational cone with every register output and input left free. A second ``sat`` run must find the reset
asserted in the same cone, so that no proof passes because the reset cannot be asserted. A failed or unfinished
proof, a register type or a load of a gated clock that the check does not handle, a tool error, and a gate count
that differs from the specification (Clocking) each fail the check.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates found
     - Specification
     - Pass
     - Not applicable
   * - ``ackdet_antenna``
     - 51
     - 51
     - 36
     - 15
   * - ``ackdet``
     - 213
     - 213
     - 67
     - 146

Every gate that passes has the level's distributed core reset (``core_reset_n``, active low) on its registers. The
gates without an asynchronous reset are the SRAM read registers, the entries of the configuration receiver, the
result receivers and the decision queue, and the result sender's buffers. The run takes 8 s. ``make reset-term``
runs the check, and ``make signoff`` and CI run it too. Its ``--bad`` mode applies ``no_reset_term.patch`` to a copy
of the RTL and must fail at exactly the nine gates that the patch changes, in every instance, with no other gate
failing. ``make reset-term-bad`` passes only then, and CI runs it. With the patch the nine gates fail in all 16 of
their instances in the partition (seven ``lane_post`` gates in each of two lanes, ``u_gate_entry_valid`` and
``u_gate_sweep``), and the other 87 gates with a reset still pass.

``scripts/antenna_strict.py`` (``make antenna-strict``) runs a copy of the kit's antenna deck, written at run time,
in which a metal counts toward a gate's cumulative ratio until a diffusion joins the net at that metal, on both
levels' GDS. It fails on any marker, on a deck edit that does not match exactly once, on a KLayout error, on a
report that is missing or unreadable, and on a run that does not reach the deck's last rule. Its bad input draws
300 um of Metal2 onto one input of the kit's 64x64 SRAM and must fail (cumulative ratio 308.9); CI runs it. On the
layouts of release-1 the partition passes and the top fails on one gate, 205.9 against 200 behind an SRAM input
(run record antenna-strict). That failure is a listed miss, and ``make signoff`` does not run the check.

RTL freeze
----------

The RTL is frozen at commit 135da3e. Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test, given in its commit message and in the run records.

One change has followed. The decision queue reads its next entry in two registered steps (commit f33e6ee),
because its single 128-way read missed setup on every routed top (run record route-top-3).
