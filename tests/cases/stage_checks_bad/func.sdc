# constraints that name a missing port and leave every output without a delay
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name radio_clk -period 101.725 [get_ports radio_clk]
set_input_delay -clock core_clk 6.1 [get_ports cfg_vaild]
