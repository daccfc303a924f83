# Port budgets in ns from the mean clock arrival, revised once from flat timing (the first version is in
# budget_first.tcl). Each revised budget is what the top used of the first one in the worst of the four instances
# at the slow corner, plus 0.5 ns for the top's next layout, rounded up to 0.1 ns. The top's use is the first
# budget plus the partition's own slack through the port less the flat slack through it: doc/budget.rst gives the
# figures, from flat timing of signoff-top-5 with signoff-antenna-6, and scripts/budget_table.py checks the rule.

# cfg_valid, cfg_data, res_credit: the top used 1.702 ns (res_credit, u_antenna0)
set link_input_ns 2.3
# cfg_credit, res_valid, res_data: the top used 2.525 ns (res_valid, u_antenna3)
set link_output_ns 3.1
# core_rst_n: the top used 4.494 ns (u_antenna1)
set core_reset_input_ns 5.0
# scan_in, scan_en, test_mode in functional mode: the top used 5.064 ns (scan_in[2], u_antenna2)
set scan_input_ns 5.6
# scan_out in functional mode: the top used 5.339 ns (scan_out[2], u_antenna0)
set scan_output_ns 5.9

# sample_data, sample_strobe: the top used 46.536 ns (sample_data[13], u_antenna0)
set sample_input_ns 47.1
# radio_rst_n: the top used 46.329 ns (u_antenna0)
set radio_reset_input_ns 46.9

# every input in shift mode: the top used 11.564 ns (scan_in[2], u_antenna2)
set shift_input_ns 12.1
# every output in shift mode: the top used 11.839 ns (scan_out[2], u_antenna0)
set shift_output_ns 12.4

set crossing_max_ns 8.695
