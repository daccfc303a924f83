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

# samples and the partitions' chain 0 (scan_in[4k] and scan_out[4k])
set radio_inputs [get_ports {sample*_data[*] sample*_strobe scan_in[0] scan_in[4] scan_in[8] scan_in[12]}]
set radio_outputs [get_ports {scan_out[0] scan_out[4] scan_out[8] scan_out[12]}]
set_input_delay {*}$radio -max 10.0 $radio_inputs
set_input_delay {*}$radio -min 0 $radio_inputs
set_output_delay {*}$radio -max 10.0 $radio_outputs
set_output_delay {*}$radio -min 0 $radio_outputs

# configuration, decisions and the other chains
set core_inputs [get_ports {cfg_data[*] cfg_valid dec_ready scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_outputs [get_ports {cfg_ready dec_data[*] dec_valid scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

