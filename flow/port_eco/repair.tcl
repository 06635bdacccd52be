# Mythen-GDC release 2.2, second stage of the port gate ECO: time the gated layout on its
# extracted wires and repair what the gates changed, by added buffers and by cells of the same
# footprint only, so that no cell of the start moves; then route the touched nets again.
# Each gate takes its enable from the net of the chip enable pin that it copies, which the
# wrapper holds low while scan_en is high. The repair times the functional mode as sign-off
# does, with scan_en held low: the flow's own constraints leave scan_en free, and would time
# its rise through the wrapper into the gate enables, a change that neither mode times.

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/layers.tcl
source flow/gate_eco/common.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# time the routed wires at both corners, with the port budgets counted on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/2_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/2_route.spef
}
source flow/flow_constraints.tcl
set_case_analysis 0 [get_ports scan_en]
puts "port_eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $reports/hold_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before_repair.rpt

# repair with every start cell fixed in place
set before [all_net_pins $block]
set start_status [lock_start_cells $block]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -max_passes 1000 -match_cell_footprint \
  -skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal
unset_dont_use {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
# Only ends that miss the margin are repaired, so that the gates' change stays small.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -match_cell_footprint -skip_cell_moves
puts "port_eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# legalize the added cells alone
detailed_placement
check_placement -verbose
unlock_start_cells $block $start_status
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
puts "port_eco: $added cells added by the repair"

# route the touched nets again, if any
set touched [destroy_touched_wires $block $before]
puts "port_eco: [llength $touched] nets to route again"
if {[llength $touched] > 0} {
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  detailed_route -output_drc $reports/drc_repair.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  source flow/markers.tcl
  puts "port_eco: [router_markers $reports/drc_repair.rpt] router markers"
} else {
  global_route -end_incremental
}
save_stage $results 3_repair
write_def $results/3_repair.def
