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

The runs take about 13 s of processor time together. A run passes only when its last line is ``BENCH PASS``.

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
     - signoff-antenna-7, signoff-top-7
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
     - signoff-antenna-7, signoff-top-7
   * - line coverage
     - 98.7%
     - 99.2%
     - signoff-antenna-7, signoff-top-7
   * - branch coverage
     - 96.3%
     - 97.1%
     - signoff-antenna-7, signoff-top-7

Each decision's timing window has two ends. The case file gives the bench the earliest sample at which a decision
can leave and, for a required decision, the last: the queue's drain time (800 core cycles) after the model's latest
moment for the decision and after ``dec_ready`` stops being held low, the same allowance that makes the decision
required. The later end was added after signoff-top-5; a case written with a drain time of 80 cycles failed it
(``decision 56800000 left at sample 7746, after its deadline at sample 7745``), and the committed cases pass it.

Surviving mutants of the top's draw in signoff-top-7 (the same as in signoff-top-5), and what is known of each:

- ``decision_queue.sv:67``, ``accept`` stuck at 1 in ``write_at_next``. Without an accept the write slot equals
  the next slot only when the queue holds no entry beyond the one shown, and there the ``settled`` flag is not
  read before the next accept, which clears it in both designs. This is equivalent by that reasoning; it was not
  proved, and the deadline check above did not catch it.
- ``sram_64x64.sv:36``, ``read_pending`` stuck at 1 (control): the read register then takes the macro's output
  every cycle. The kit's model changes its output only on an edge that reads (the wrapper never reads and writes
  together), and ``read_pending`` is 1 on exactly the edge after such a read. By induction over the edges after the
  first read, the read register then holds the macro's output of the edge before in both designs, so the mutant is
  equivalent after the first read; before it both registers hold no defined value, and the combiner sweeps the
  memories after reset. This was argued, not proved.
- ``result_sender.sv:84``, a bit of ``waiting`` stuck, and three lost resets (``align_valid``, ``first_arrival``,
  ``config_grant``): lost resets of flops that hold zero whenever they are next read, and a change that the
  result order within one pass does not show. Not analysed further.

Surviving mutants of the partition's draw in signoff-antenna-7 (the same as in signoff-antenna-6): a constant bit in
the saturation of ``lane_post.sv:26``, which no batch of 128 chips can reach; two lost resets (``seen_update``,
``scan_grant``); and two in control logic. ``lane_post.sv:96``, ``step == 3'd0`` inverted in ``new_estimate_i``: the
register then loads in steps 1 to 7 instead of step 0, but what it loads depends only on the slot's estimate and the
scaled pilot sums, which stay fixed while the post-processor runs, and it is first read in step 4; the mutant is
equivalent by that reasoning, which assumes the slot's estimate does not change during the eight steps and was not
proved. ``context_port.sv:149``, ``take_store || take_config`` stuck at 0 in ``update_valid``: the finger scheduler
then misses a write to the finger that it has just read, and can queue a finger that a lane has just stored or skip
one just configured. The mutant survives every case of the bench, so no case makes such a write change what leaves the
block; this is a weakness of the bench, not yet covered by a test.

Other simulations
-----------------

``tests/four_state/run.sh`` simulates the RTL in Icarus with four-state values and fails when ``cfg_ready`` or
``dec_valid`` is unknown after reset, or ``dec_data`` is unknown while ``dec_valid`` is high. Its ``--bad`` mode leaves
the reset pins undriven and must fail. ``tests/scan/run.sh`` shifts a pattern through every chain of the final
netlists of both levels, with ``test_mode`` and ``scan_en`` at 1, and compares what comes out. All 20 chains of the
routed top, 17,932 scan flops with the partitions', pass on signoff-top-7, and its ``--bad`` mode cuts a chain and
must fail.

RTL freeze
----------

The RTL is frozen at commit 135da3e. Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test, given in its commit message and in the run records.

One change has followed. The decision queue reads its next entry in two registered steps (commit f33e6ee),
because its single 128-way read missed setup on every routed top (run record route-top-3).
