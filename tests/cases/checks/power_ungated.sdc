# Clock of the ungated shift register
create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
set_load 5 [get_ports q]
