Flat timing before the budget revision
======================================

These files are the inputs of the budget revision, kept so that scripts/budget_table.py can give the before column
after the layouts have been rebuilt with the revised budgets.

- ``func_slow.tsv``, ``func_fast.tsv``, ``shift_slow.tsv``, ``shift_fast.tsv``: written by scripts/flat_timing.tcl
  (make flat-timing) between 2026-12-22 18:09 and 18:14 UTC from the exports of signoff-top-5 and
  signoff-antenna-6 (commit 5063810 and its layouts), with the first budgets (flow/ackdet_antenna/budget_first.tcl).
- ``ports_func_slow.tsv``, ``ports_shift_slow.tsv``: written by scripts/port_slack.tcl on 2026-12-22 from the
  partition's netlist and slow-corner SPEF exported by signoff-antenna-6, timed alone against its own SDC with
  the first budgets.
