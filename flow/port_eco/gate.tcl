# Mythen-GDC release 2.2, first stage of the port gate ECO: on the routed layout of release
# 2.1 before fill, each clock pin of the three two-port macros gets a clock gate of its own in
# place of the buffers that clocked only that macro, and the touched nets are routed again.
# Every cell of the start keeps its place; only the new gates are legalized.

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/layers.tcl
source flow/gate_eco/common.tcl
source flow/port_eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

set gate_master [$db findMaster $::env(PORT_ECO_CELL)]
if {$gate_master eq "NULL"} {
  error "port_eco: no cell $::env(PORT_ECO_CELL)"
}

# every cell of the start stays where it stands
set before [all_net_pins $block]
set start_status [lock_start_cells $block]
global_route -start_incremental

set macros [two_port_macros $block]
if {[llength $macros] != 3} {
  error "port_eco: [llength $macros] two-port macros, not 3"
}

# First find, for every clock pin, the buffers that clock only its macro and the tap above
# them, on the tree as release 2.1 left it; then edit.
set plan {}
set removed [dict create]
set passed_buffers [dict create]
foreach macro $macros {
  foreach port {read write} {
    set pin [$macro findITerm [dict get $::port_eco_clock_pin $port]]
    lassign [macro_only_buffers $macro $pin] buffers tap
    foreach buffer $buffers {
      dict set removed [$buffer getName] $buffer
    }
    # a unit's gates may take their clock further up, past buffers that stay where they
    # clock other cells too and go where they are left clocking nothing
    lassign [tree_up $tap [tap_levels_up [$macro getName]]] tap passed
    foreach buffer $passed {
      dict set passed_buffers [$buffer getName] $buffer
    }
    lappend plan [list $macro $port $pin $buffers $tap]
  }
}

set chain_file [open $reports/chains.txt w]
foreach step $plan {
  lassign $step macro port pin buffers tap
  set names {}
  foreach buffer $buffers {
    lappend names "[$buffer getName] ([[$buffer getMaster] getName] at [$buffer getLocation])"
  }
  puts $chain_file "[$macro getName] $port pin [[$pin getMTerm] getName] removed [join $names {, }] tap [$tap getName]"
}

# the scan enable as the macro's unit takes it at its root clock gate
proc unit_scan_enable {block macro_name} {
  set unit [lindex [split $macro_name .] 0]
  foreach inst [$block getInsts] {
    if {[string match "${unit}.u_root_gate.*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm SE] getNet]
    }
  }
  error "port_eco: no root clock gate in $unit"
}

# each gate's place: the removed buffer nearest the pin, else the pin's own edge
set gate_places [dict create]
foreach step $plan {
  lassign $step macro port pin buffers tap
  if {[llength $buffers] > 0} {
    set first [lindex $buffers 0]
    dict set gate_places "[$macro getName] $port" [list [$first getLocation] [$first getOrient]]
  } else {
    error "port_eco: [$macro getName] $port: no buffer clocks only this macro"
  }
}

# take out the buffers and their nets, one time each
foreach step $plan {
  lassign $step macro port pin buffers tap
  $pin disconnect
}
set removed_nets {}
dict for {name buffer} $removed {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend removed_nets $net
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
}
foreach net [lsort -unique $removed_nets] {
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0} {
    error "port_eco: net [$net getName] keeps pins after its driver was removed"
  }
  odb::dbNet_destroy $net
}
puts "port_eco: [dict size $removed] buffers and [llength [lsort -unique $removed_nets]] nets removed"


# the gates: clock from the tap, enable from the net of the port's chip enable, test enable
# from the scan enable, output to the one clock pin
foreach step $plan {
  lassign $step macro port pin buffers tap
  set macro_name [$macro getName]
  set enable_net [[$macro findITerm [dict get $::port_eco_enable_pin $port]] getNet]
  set scan_enable_net [unit_scan_enable $block $macro_name]
  set gate [odb::dbInst_create $block $gate_master [port_gate_name $macro_name $port]]
  set gated_net [odb::dbNet_create $block [port_clock_net_name $macro_name $port]]
  $gated_net setSigType CLOCK
  [$gate findITerm CLK] connect $tap
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_enable_net
  [$gate findITerm GCLK] connect $gated_net
  $pin connect $gated_net
  lassign [dict get $gate_places "$macro_name $port"] location orient
  $gate setLocation {*}$location
  $gate setOrient $orient
  $gate setPlacementStatus PLACED
  puts "port_eco: $macro_name $port: gate [$gate getName] ([$gate_master getName]) on tap [$tap getName], enable [$enable_net getName], gated net [$gated_net getName]"
  puts $chain_file "$macro_name $port gate [$gate getName] [$gate_master getName] clock [$tap getName] enable [$enable_net getName] test [$scan_enable_net getName] output [$gated_net getName]"
}

# a buffer that the taps passed and that now clocks nothing goes too, with its net
dict for {name buffer} $passed_buffers {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
    puts $chain_file "passed [$buffer getName] ([[$buffer getMaster] getName]) stays: it clocks [expr {[llength [$output getITerms]] - 1}] other pins"
    continue
  }
  puts $chain_file "removed [$buffer getName] ([[$buffer getMaster] getName] at [$buffer getLocation]): the taps passed it and it clocks nothing"
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  puts "port_eco: $name removed, since it clocks nothing once the gates take their clock above it"
}
close $chain_file
global_connect

# legalize the gates alone
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    puts "port_eco: [$inst getName] placed at [$inst getLocation] [$inst getOrient]"
  }
}
check_placement -verbose
unlock_start_cells $block $start_status
save_stage $results 1_gate

# route the touched nets again
set touched [destroy_touched_wires $block $before]
puts "port_eco: [llength $touched] nets to route again: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $reports/congestion_gate.rpt
detailed_route -output_drc $reports/drc_gate.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source flow/markers.tcl
puts "port_eco: [router_markers $reports/drc_gate.rpt] router markers"
save_stage $results 2_route
write_def $results/2_route.def
