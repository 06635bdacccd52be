# Mythen-GDC release 2.2: at one corner per session, on a layout and its parasitics, the clock
# arrival at each clock pin of the three two-port macros and at the other sinks of the net
# above the buffers that clocked only that macro (the tap), with the macro's read path and
# input pin slack; on a layout with port gates, each gate's enable slack against the chip
# enable pin that it copies; and, for a later bank gate job, the tile cache banks' read path
# and chip enable slack.

set corners [list $::env(ARRIVAL_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
source flow/gate_eco/common.tcl
source flow/port_eco/common.tcl
set block [ord::get_db_block]
read_spef $::env(ARRIVAL_SPEF)
# the functional mode as sign-off times it, scan_en held low
read_sdc $::env(FUNC_SDC)
set_thread_count $::env(NUM_CORES)
set corner $::env(ARRIVAL_CORNER)
set out [open $::env(ARRIVAL_OUTPUT) w]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [format %.1f [get_property [get_pins [pin_name $iterm]] arrival_max_rise]]
}

# the worst slack of the paths that the arguments select, or "none"
proc slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# the pins of a macro whose names match a pattern
proc macro_pins {macro pattern} {
  return [get_pins -quiet "[$macro getName]/$pattern"]
}

# each port's data, address and enable pins, timed against its own clock pin
set port_inputs {read {ren_in raddr_in*} write {wen_in waddr_in* wdata_in* wmask_in*}}

foreach macro [two_port_macros $block] {
  set cell [get_cells [$macro getName]]
  foreach port {read write} {
    set pin [$macro findITerm [dict get $::port_eco_clock_pin $port]]
    set enable [$macro findITerm [dict get $::port_eco_enable_pin $port]]
    set gate [port_gate_of $pin]
    set removed {}
    if {$gate ne ""} {
      set tap [[$gate findITerm CLK] getNet]
    } else {
      lassign [macro_only_buffers $macro $pin] removed tap
      lassign [tree_up $tap [tap_levels_up [$macro getName]]] tap passed
      lappend removed {*}$passed
    }
    set inputs {}
    foreach pattern [dict get $port_inputs $port] {
      lappend inputs {*}[macro_pins $macro $pattern]
    }
    puts $out "$corner macro [pin_name $pin] [arrival $pin] $port [$tap getName]"
    if {$port eq "read"} {
      puts $out "$corner read_setup [pin_name $pin] [slack -from $cell -path_delay max]"
      puts $out "$corner read_hold [pin_name $pin] [slack -from $cell -path_delay min]"
    }
    puts $out "$corner input_setup [pin_name $pin] [slack -to $inputs -path_delay max]"
    puts $out "$corner input_hold [pin_name $pin] [slack -to $inputs -path_delay min]"
    puts $out "$corner chip_enable [pin_name $enable] [slack -to [get_pins [pin_name $enable]] -path_delay max]"
    if {$gate ne ""} {
      set gate_enable [$gate findITerm ENA]
      puts $out "$corner gate_enable [pin_name $gate_enable] [slack -to [get_pins [pin_name $gate_enable]] -path_delay max] [[$gate getMaster] getName] [[$gate_enable getNet] getName]"
    }
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        puts $out "$corner tap_driver [pin_name $iterm] [$tap getName]"
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      # the gates and the removed buffers are the port's own path, not other sinks
      if {[string match "*_gate.u_gate" [$sink getName]] && [string match "ICG*" $master]} {
        set kind gate
      } elseif {[string match "BUF*" $master] && [lsearch -exact $removed $sink] >= 0} {
        set kind removed
      } else {
        set kind sink
      }
      puts $out "$corner $kind [pin_name $iterm] [arrival $iterm] $master [$tap getName]"
    }
  }
}

# the tile cache banks: read path from the macro, and the chip enable pin, at this corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![string match "u_tile_cache.*" [$inst getName]]} continue
  set cell [get_cells [$inst getName]]
  set clock [$inst findITerm clk]
  set enable [$inst findITerm ce_in]
  puts $out "$corner bank [pin_name $clock] [arrival $clock] read [slack -from $cell -path_delay max] enable [slack -to [get_pins [pin_name $enable]] -path_delay max] write [slack -to [get_pins [pin_name [$inst findITerm we_in]]] -path_delay max]"
}
close $out
puts "arrivals: $corner written to $::env(ARRIVAL_OUTPUT)"
