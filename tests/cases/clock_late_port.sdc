set_input_delay -clock core_clk 100 [get_ports late_d]
set_output_delay -clock core_clk 100 [get_ports late_q]
