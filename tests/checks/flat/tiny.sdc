create_clock -name clk -period 943 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {stall_in command_in}]
set_output_delay 0 -clock clk [get_ports result*]
set_load 1.0 [all_outputs]
