sdc-1: the crossing constraints stated once
===========================================

The top's functional constraints (``flow/ackdet/func.sdc``) state the radio-to-core maximum delay and the hold false
path from radio to core once each, beside the reset ports' own bounds. The repetition lay between that file and
``flow/ackdet/flat.sdc``, which flat timing reads after it: ``flat.sdc`` stated the same radio-to-core pair again for
the crossings inside the partitions, with the same 8.695 ns. In functional mode the top's pair already covers every
radio-to-core path of the flat design, since it names the clocks, so ``flat.sdc`` now states that pair only in shift
mode, whose top constraints have no crossing command. The core-to-radio pair stays in ``flat.sdc``, because only the
partitions have such paths and the top's constraints do not name them.

A timing-only sign-off of the top on the databases of signoff-top-8 (``signoff run signoff/ackdet.toml --only timing
-j 3 --out build/signoff/sdc-1``) read the top's constraints as before::

    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  sdc          21 of 21 items passed, 217 s
    figures: period_ns=8.695 setup_slack_ns=0.69182 hold_slack_ns=0.15295 timed_endpoints=27877 exceptions=10 excepted_endpoints=24 max_delays_ns=8.695
    SIGNOFF PARTIAL ackdet (not signed off): 8 passed; not run: ...

Flat timing with the shortened ``flat.sdc`` (``make flat-timing FLAT=...`` on the exports of signoff-top-8 and
signoff-antenna-8, with the flat timing of record flat-ports) gave the same worst slacks, partition pin table, port
table and path reports, byte for byte, as the run before the change:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.529
     - +0.121
   * - func, fast
     - +2.716
     - +0.075
   * - shift, slow
     - +4.655
     - +0.121
   * - shift, fast
     - +7.099
     - +0.075

Both levels' SDC files were read once more for repeated or unmatched commands. The partition's bound from
``radio_rst_n`` to ``core_clk`` overlaps its radio-to-core bound, but it names the port, so it is the one that applies
to that path, and it adds the port's budget to the crossing's. Each command has its reason above it, and sign-off's
``sdc`` and ``exceptions`` checks found every name and exception matched in some mode. Nothing else repeats.
