# Mythen-GDC functional mode

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Hold scan_en low so that capture paths are timed through the flops' D inputs.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pix_valid pix_data* pix_keep* pix_last}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# packet interface
set packet_inputs [get_ports {pkt_valid pkt_data* pkt_last}]
set_input_delay {*}$core -max 360 $packet_inputs
set_input_delay {*}$core -min 0 $packet_inputs
set_output_delay {*}$core -max 360 [get_ports pkt_ready]
set_output_delay {*}$core -min 0 [get_ports pkt_ready]

# pixel interface
set_input_delay {*}$core -max 450 [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data* pix_keep* pix_last}]
set_output_delay {*}$core -max 450 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# status and core reset
set_output_delay {*}$core -max 360 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]
set_input_delay {*}$core -max 360 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# AXI read master and fabric reset
set axi_inputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_input_delay {*}$fabric -max 560 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 560 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs
set_input_delay {*}$fabric -max 360 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# scan chains, once they are stitched
# Chains 0 to N-2 hold core_clk flops and chain N-1 holds the fabric_clk flops.
set chains [llength [get_ports -quiet scan_out*]]
if {$chains > 0} {
  set fabric_chain [expr {$chains - 1}]
  set core_chain_inputs {}
  set core_chain_outputs {}
  for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$core -max 360 [get_ports $core_chain_inputs]
  set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
  set_output_delay {*}$core -max 360 [get_ports $core_chain_outputs]
  set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
  set_input_delay {*}$fabric -max 360 [get_ports "scan_in\[$fabric_chain\]"]
  set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
  set_output_delay {*}$fabric -max 360 [get_ports "scan_out\[$fabric_chain\]"]
  set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]
}

# clock-domain crossings
# The two clocks are asynchronous and meet only in the refill FIFOs, whose Gray pointers
# and reset handshake pass through two-flop synchronizers. Bound every path between them
# to one core_clk period so that no pointer bit is a cycle late, and drop the hold check,
# which has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
