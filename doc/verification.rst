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
     - 27 of 30
     - signoff-antenna-2, top-func-1
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
     - signoff-antenna-2, top-func-1
   * - line coverage
     - 98.7%
     - 99.2%
     - signoff-antenna-2, top-func-1
   * - branch coverage
     - 96.3%
     - 97.1%
     - signoff-antenna-2, top-func-1

The surviving mutants are lost resets of flops that hold zero whenever they are next read, a saturation that no
batch of 128 chips can reach, and changes that only delay a finger by one scheduler pass, which the specification
allows.

Other simulations
-----------------

``tests/four_state/run.sh`` simulates the RTL in Icarus with four-state values and fails when ``cfg_ready`` or
``dec_valid`` is unknown after reset, or ``dec_data`` is unknown while ``dec_valid`` is high. Its ``--bad`` mode leaves
the reset pins undriven and must fail. ``tests/scan/run.sh`` shifts a pattern through every chain of the final
netlists of both levels, with ``test_mode`` and ``scan_en`` at 1, and compares what comes out. All 20 chains of the
routed top, 17,747 scan flops with the partitions', pass, and its ``--bad`` mode cuts a chain and must fail.

RTL freeze
----------

The RTL is frozen at commit 135da3e. Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test, given in its commit message and in the run records.

One change has followed. The decision queue reads its next entry in two registered steps (commit f33e6ee),
because its single 128-way read missed setup on every routed top (run record route-top-3).
