# budgets of the patch's ports within the slice's 889 ps: the clock's insertion
# of about 200 ps, then the base's flops (about 140 ps), the child
# configuration banks (about 220 ps) and the action's present next state,
# which is late in S6
create_clock -name clk -period 889 [get_ports clk]
set_input_delay 350 -clock clk [get_ports {s2_kind_q_n* s2_bank_q_n* request_data_q_n}]
set_input_delay 450 -clock clk [get_ports config_read*]
set_input_delay 650 -clock clk [get_ports action_d*]
set_output_delay 100 -clock clk [get_ports action_next*]
set_load 10 [all_outputs]
