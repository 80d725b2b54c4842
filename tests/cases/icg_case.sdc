# clock-gate case (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition 20 [all_inputs]
set_input_delay 100 -clock clk [get_ports {en se d}]
set_output_delay 100 -clock clk [get_ports q]
set_load 5 [get_ports q]
