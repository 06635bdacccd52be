# Mythen-GDC scan shift mode

# core_clk and fabric_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Hold scan_en high so that every flop shifts and every macro stays idle.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk ports
set core_inputs [get_ports {pkt_valid pkt_data* pkt_last pix_ready core_rst_n}]
set core_outputs [get_ports {pkt_ready pix_valid pix_data* pix_keep* pix_last status_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric_clk ports
set fabric_inputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid fabric_rst_n}]
set fabric_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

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
  set_input_delay {*}$core -max 4000 [get_ports $core_chain_inputs]
  set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
  set_output_delay {*}$core -max 4000 [get_ports $core_chain_outputs]
  set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
  set_input_delay {*}$fabric -max 4000 [get_ports "scan_in\[$fabric_chain\]"]
  set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
  set_output_delay {*}$fabric -max 4000 [get_ports "scan_out\[$fabric_chain\]"]
  set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]
}

# clock-domain crossings
# The tester drives both clocks with no fixed phase between them, and no chain crosses
# from one to the other. Keep the functional bound of one core_clk period on the paths
# between their registers, and drop the hold check between the clocks, which has no
# meaning between unrelated edges. The reset ports keep their check of one shift period,
# since the bound cannot hold behind the tester's 4 ns input budget.
set_max_delay -ignore_clock_latency 909 -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 909 -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
