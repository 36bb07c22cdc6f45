# test input of the metal-only checks, at the slice's 800 ps
create_clock -name clk -period 800 [get_ports clk]
set_input_delay 300 -clock clk [get_ports color_q_n]
set_input_delay 400 -clock clk [get_ports config_bit]
set_output_delay 100 -clock clk [get_ports color_next]
set_load 10 [all_outputs]
