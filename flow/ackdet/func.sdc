create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name radio_clk -period 101.725 [get_ports radio_clk]

# functional mode holds the test bypasses off
set_case_analysis 0 [get_ports test_mode]
# the flow leaves scan_en free, so that repair also sees the shift paths
if {![info exists ::scan_enable_free]} {
    # functional mode holds the chains off
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en switches between shift and capture under the 40 ns test clock, so only its wires to the flops are bounded
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] 40.0
    # scan_en is static while either clock captures, so it has no hold relation
    set_false_path -hold -from [get_ports scan_en]
}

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
set_input_delay {*}$radio -max 45.0 $sample_inputs
set_input_delay {*}$radio -min 0 $sample_inputs

# configuration
set_input_delay {*}$core -max 3.5 [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$core -min 0 [get_ports {cfg_data[*] cfg_valid}]
set_output_delay {*}$core -max 3.5 [get_ports cfg_ready]
set_output_delay {*}$core -min 0 [get_ports cfg_ready]

# decisions
set_output_delay {*}$core -max 4.3 [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core -min 0 [get_ports {dec_data[*] dec_valid}]
set_input_delay {*}$core -max 4.3 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# test, with the partitions' chain 0 (scan_in[4k] and scan_out[4k]) on radio_clk
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set radio_scan_inputs [get_ports {scan_in[0] scan_in[4] scan_in[8] scan_in[12]}]
set radio_scan_outputs [get_ports {scan_out[0] scan_out[4] scan_out[8] scan_out[12]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 3.5 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$core -max 3.5 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3.5 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$radio -max 3.5 $radio_scan_inputs
set_input_delay {*}$radio -min 0 $radio_scan_inputs
set_output_delay {*}$radio -max 3.5 $radio_scan_outputs
set_output_delay {*}$radio -min 0 $radio_scan_outputs

# resets
# core_rst_n is asynchronous and enters a reset synchronizer, so only its wire and buffer delay is bounded
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 8.695
# core_rst_n has no clock of its own, so it has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# radio_rst_n is asynchronous and enters a reset synchronizer, so only its wire and buffer delay is bounded
set_max_delay -ignore_clock_latency -from [get_ports radio_rst_n] 8.695
# radio_rst_n has no clock of its own, so it has no hold relation
set_false_path -hold -from [get_ports radio_rst_n]


# crossings
# the synchronized radio reset enters a core reset synchronizer, so only its wire is bounded
set_max_delay -ignore_clock_latency -from [get_clocks radio_clk] -to [get_clocks core_clk] 8.695
# the clocks are asynchronous, so no hold relation exists from radio to core
set_false_path -hold -from [get_clocks radio_clk] -to [get_clocks core_clk]
