# Mythen-GDC constraints for the flow

# read the functional mode with scan_en free
# scan_en is held in both sign-off modes, but the flow leaves it free, so that repair
# buffers it as a tree and fixes hold on the shift paths as well as the capture paths.
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 360 [get_ports scan_en]
