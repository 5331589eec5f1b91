# Constraints of the three-cell test; the load on con makes A -> CON -> SN the slower way to SN
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a b c}]
set_output_delay 100 -clock clk [get_ports q]
set_input_transition 15 [all_inputs]
set_load 1 [all_outputs]
set_load 30 [get_nets con]
