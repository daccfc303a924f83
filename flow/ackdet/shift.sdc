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

# samples
set sample_inputs [get_ports {sample*_data[*] sample*_strobe}]
set_input_delay {*}$radio -max 10.0 $sample_inputs
set_input_delay {*}$radio -min 0 $sample_inputs

# configuration, decisions and scan
set core_inputs [get_ports {cfg_data[*] cfg_valid dec_ready scan_in[*]}]
set core_outputs [get_ports {cfg_ready dec_data[*] dec_valid scan_out[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

