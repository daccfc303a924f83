# The first version of the port budgets, in ns from the mean clock arrival, as the partition was signed off with
# them before flat timing (signoff-antenna-6). No SDC reads it: scripts/budget_table.py gives it in the before
# column, and the revision in budget.tcl is derived from it.

set link_input_ns 6.1
set link_output_ns 6.1
set core_reset_input_ns 6.1
set scan_input_ns 6.1
set scan_output_ns 6.1

set sample_input_ns 46.0
set radio_reset_input_ns 46.0

set shift_input_ns 10.0
set shift_output_ns 10.0

set crossing_max_ns 8.695
