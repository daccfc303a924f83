# port budgets in ns from the mean clock arrival, revised once from flat timing

set link_input_ns 6.1
set link_output_ns 6.1
set core_reset_input_ns 6.1

set sample_input_ns 46.0
set radio_reset_input_ns 46.0

set shift_input_ns 10.0
set shift_output_ns 10.0

set crossing_max_ns 8.695
