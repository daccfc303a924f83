source flow/ackdet_antenna/budget.tcl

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
# abstract views are written without port drivers, because the top adds its own driver to every arc
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set radio [at_mean_arrival radio_clk]

# samples
set sample_inputs [get_ports {sample_data[*] sample_strobe}]
set_input_delay {*}$radio -max $sample_input_ns $sample_inputs
set_input_delay {*}$radio -min 0 $sample_inputs
set_input_delay {*}$radio -max $radio_reset_input_ns [get_ports radio_rst_n]
set_input_delay {*}$radio -min 0 [get_ports radio_rst_n]

# links
set link_inputs [get_ports {cfg_valid cfg_data[*] res_credit}]
set link_outputs [get_ports {cfg_credit res_valid res_data[*]}]
set_input_delay {*}$core -max $link_input_ns $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_output_ns $link_outputs
set_output_delay {*}$core -min 0 $link_outputs
set_input_delay {*}$core -max $core_reset_input_ns [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# test, with scan chain 0 on radio_clk and chains 1 to 3 on core_clk
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max $scan_input_ns $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $scan_output_ns [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$radio -max $scan_input_ns [get_ports {scan_in[0]}]
set_input_delay {*}$radio -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$radio -max $scan_output_ns [get_ports {scan_out[0]}]
set_output_delay {*}$radio -min 0 [get_ports {scan_out[0]}]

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
# radio_rst_n also enters a core reset synchronizer, which must see it within a core cycle of its budget
set_max_delay -ignore_clock_latency -from [get_ports radio_rst_n] -to [get_clocks core_clk] [expr {$radio_reset_input_ns + $crossing_max_ns}]
