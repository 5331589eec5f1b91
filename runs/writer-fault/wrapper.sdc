# The wrapper of the test abstract: the constraints of fa.sdc without the internal net
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a b c}]
set_output_delay 100 -clock clk [get_ports q]
set_input_transition 15 [all_inputs]
set_load 1 [all_outputs]
