create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay -clock core_clk 470 [get_ports tx_ready]
set_output_delay -clock core_clk 470 [get_ports rdata*]
