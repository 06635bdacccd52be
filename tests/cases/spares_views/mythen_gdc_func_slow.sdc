# Views read-back case, functional mode at the slow corner

create_clock -name core_clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 360 -clock core_clk [get_ports {scan_en scan_in d}]
set_output_delay 450 -clock core_clk [get_ports {scan_out q}]
set_load 5 [all_outputs]
