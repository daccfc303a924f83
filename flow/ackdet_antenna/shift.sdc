source flow/ackdet_antenna/budget.tcl

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name radio_clk -period 40.0 [get_ports radio_clk]

# shift mode selects the chains and the test bypasses
set_case_analysis 1 [get_ports {scan_en test_mode}]
# the tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports {core_rst_n radio_rst_n}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set radio [at_mean_arrival radio_clk]

# samples and scan chain 0
set radio_inputs [get_ports {sample_data[*] sample_strobe scan_in[0]}]
set_input_delay {*}$radio -max $shift_input_ns $radio_inputs
set_input_delay {*}$radio -min 0 $radio_inputs
set_output_delay {*}$radio -max $shift_output_ns [get_ports {scan_out[0]}]
set_output_delay {*}$radio -min 0 [get_ports {scan_out[0]}]

# links and scan chains 1 to 3
set core_inputs [get_ports {cfg_valid cfg_data[*] res_credit scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {cfg_credit res_valid res_data[*] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $shift_input_ns $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_output_ns $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# crossings
# radio to core passes through synchronizers and the sample FIFO, whose words leave with their write pointer and
# are read only after it has passed two core flops, so one core period bounds the data delay alone
set_max_delay -ignore_clock_latency -from [get_clocks radio_clk] -to [get_clocks core_clk] $crossing_max_ns
# core to radio passes only through synchronizers, so the data delay alone is bounded
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks radio_clk] $crossing_max_ns
# the clocks are asynchronous, so no hold relation exists from radio to core
set_false_path -hold -from [get_clocks radio_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists from core to radio
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks radio_clk]
