# Mythen-GDC release 2.1, first stage of the macro clock gate ECO: on the routed layout of
# release 2.0 before fill, each vertex table macro gets a clock gate of its own in place of
# the two-buffer chain that clocked it from the register tree, and the touched nets are
# routed again. Every cell of the start keeps its place.

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/layers.tcl
source flow/gate_eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

set gate_master [$db findMaster $::env(GATE_ECO_CELL)]
if {$gate_master eq "NULL"} {
  error "gate_eco: no cell $::env(GATE_ECO_CELL)"
}
set tap_level $::env(GATE_ECO_TAP_LEVEL)

# every cell of the start stays where it stands; only the new gates are legalized
set before [all_net_pins $block]
set start_status [lock_start_cells $block]
global_route -start_incremental

# the scan enable as the vertex table's own root clock gate takes it
set root_gate ""
foreach inst [$block getInsts] {
  if {[string match "u_vertex_table.u_root_gate.*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} {
  error "gate_eco: no root clock gate in the vertex table"
}
set scan_enable_net [[$root_gate findITerm SE] getNet]
puts "gate_eco: test enable from net [$scan_enable_net getName], as on [$root_gate getName]"

set chain_file [open $reports/chains.txt w]
foreach macro [vertex_table_macros $block] {
  set macro_name [$macro getName]
  set macro_clock [$macro findITerm clk]
  set enable_net [[$macro findITerm ce_in] getNet]

  # walk up the tree from the macro's clock pin to the tap, noting the buffers that clock
  # the macro alone: they make the chain that the gate replaces
  set net [$macro_clock getNet]
  set chain {}
  set chain_nets {}
  for {set level 0} {$level < $tap_level} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      error "gate_eco: $macro_name: level $level of its clock is not driven by a buffer"
    }
    if {[llength [$net getITerms]] == 2} {
      lappend chain $driver
      lappend chain_nets $net
    }
    set net [[clock_input $driver] getNet]
  }
  set tap_net $net
  if {[llength $chain] != 2} {
    error "gate_eco: $macro_name: [llength $chain] buffers clock it alone below the tap, not 2"
  }
  set place_at [lindex $chain 0]
  set location [$place_at getLocation]
  set orient [$place_at getOrient]
  foreach buffer $chain {
    puts $chain_file "$macro_name removed [$buffer getName] [[$buffer getMaster] getName] at [$buffer getLocation]"
  }
  puts $chain_file "$macro_name tap [$tap_net getName], [expr {[llength [$tap_net getITerms]] - 1}] sinks before the edit"

  # the gate: clock from the tap, enable from the net of the macro's chip enable
  set gate_name [string map {u_table.u_macro u_table_gate.u_gate} $macro_name]
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  set gated_net [odb::dbNet_create $block [string map {g_table table_clk .u_table.u_macro {}} $macro_name]]
  $gated_net setSigType CLOCK

  # take the chain out
  $macro_clock disconnect
  foreach buffer $chain {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
  }
  foreach chain_net $chain_nets {
    odb::dbNet_destroy $chain_net
  }

  [$gate findITerm CLK] connect $tap_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_enable_net
  [$gate findITerm GCLK] connect $gated_net
  $macro_clock connect $gated_net
  $gate setLocation {*}$location
  $gate setOrient $orient
  $gate setPlacementStatus PLACED
  puts "gate_eco: $macro_name: gate [$gate getName] ([$gate_master getName]) on tap [$tap_net getName], enable [$enable_net getName], gated net [$gated_net getName]"
  puts $chain_file "$macro_name gate [$gate getName] [$gate_master getName] clock [$tap_net getName] enable [$enable_net getName] test [$scan_enable_net getName] output [$gated_net getName]"
}
close $chain_file
global_connect

# legalize the gates alone
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    puts "gate_eco: [$inst getName] placed at [$inst getLocation] [$inst getOrient]"
  }
}
check_placement -verbose
unlock_start_cells $block $start_status
save_stage $results 1_gate

# route the touched nets again
set touched [destroy_touched_wires $block $before]
puts "gate_eco: [llength $touched] nets to route again: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $reports/congestion_gate.rpt
detailed_route -output_drc $reports/drc_gate.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source flow/markers.tcl
puts "gate_eco: [router_markers $reports/drc_gate.rpt] router markers"
save_stage $results 2_route
write_def $results/2_route.def
