create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_transition 20 [get_ports core_clk]
