# Mythen-GDC release 2.1: clock arrival at each vertex table macro and at the other sinks of
# the tree net that clocks it (the gate's tap), with the macro's read, write and hold slack,
# at one corner per session on a layout and its parasitics

set corners [list $::env(ARRIVAL_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
source flow/gate_eco/common.tcl
set block [ord::get_db_block]
read_spef $::env(ARRIVAL_SPEF)
source flow/flow_constraints.tcl
set_thread_count $::env(NUM_CORES)
set corner $::env(ARRIVAL_CORNER)
set tap_level $::env(GATE_ECO_TAP_LEVEL)
set out [open $::env(ARRIVAL_OUTPUT) w]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [format %.1f [get_property $pin arrival_max_rise]]
}

proc slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach macro [vertex_table_macros $block] {
  set name [$macro getName]
  set clock [$macro findITerm clk]
  # the tap: the clock gate's clock input, or the net the given levels up the tree
  set driver [net_driver [$clock getNet]]
  if {[string match "ICG*" [[$driver getMaster] getName]]} {
    set tap [[$driver findITerm CLK] getNet]
  } else {
    set net [$clock getNet]
    for {set level 0} {$level < $tap_level} {incr level} {
      set net [[clock_input [net_driver $net]] getNet]
    }
    set tap $net
  }
  set cell [get_cells [$macro getName]]
  puts $out "$corner macro [pin_name $clock] [arrival $clock]"
  puts $out "$corner read_setup [pin_name $clock] [slack -from $cell -path_delay max]"
  puts $out "$corner write_setup [pin_name $clock] [slack -to $cell -path_delay max]"
  puts $out "$corner input_hold [pin_name $clock] [slack -to $cell -path_delay min]"
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $out "$corner tap_driver [pin_name $iterm] [$tap getName]"
      continue
    }
    set sink [$iterm getInst]
    set kind [expr {[string match "ICG*" [[$sink getMaster] getName]] && [string match "*u_table_gate*" [$sink getName]] ? "gate" : "sink"}]
    puts $out "$corner $kind [pin_name $iterm] [arrival $iterm] [[$sink getMaster] getName] [$tap getName]"
  }
}
close $out
puts "arrivals: $corner written to $::env(ARRIVAL_OUTPUT)"
