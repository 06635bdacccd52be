# Mythen-GDC release 2.2: what the stages and reports of the port gate ECO share

# each port's clock pin and chip enable pin on the two-port macro
set ::port_eco_clock_pin {read rclk write wclk}
set ::port_eco_enable_pin {read ren_in write wen_in}

# the two-port macros, found by their master
proc two_port_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

# the gate of a port and its output net, named as synthesis names them in the patched RTL
proc port_gate_name {macro_name port} {
  return [string map [list .u_macro .u_${port}_gate.u_gate] $macro_name]
}

proc port_clock_net_name {macro_name port} {
  return [string map [list .u_macro .${port}_clk] $macro_name]
}

# the pins at the leaves of the tree below a net: every input that is not a buffer's
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[leaf_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# From a macro's clock pin up the tree: the buffers whose every leaf is a pin of that macro,
# nearest the pin first, and the net above them (the tap), which clocks other cells as well.
proc macro_only_buffers {macro pin} {
  set net [$pin getNet]
  set buffers {}
  while {1} {
    set only 1
    foreach sink [leaf_sinks $net] {
      if {[$sink getInst] ne $macro} {
        set only 0
        break
      }
    }
    if {!$only} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      error "port_eco: [$macro getName]/[[$pin getMTerm] getName]: net [$net getName] clocks only the macro but is not driven by a buffer"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $buffers $net]
}

# the gate that drives a macro's clock pin, or "" when a buffer or nothing drives it
proc port_gate_of {pin} {
  set driver [net_driver [$pin getNet]]
  if {$driver ne "" && [string match "ICG*" [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
}

# levels that a unit's gates take their clock above the first net that clocks other cells,
# from the setting PORT_ECO_TAP_UP (unit=levels words; a unit not named takes none)
proc tap_levels_up {macro_name} {
  set unit [lindex [split $macro_name .] 0]
  foreach word [split [string trim $::env(PORT_ECO_TAP_UP)]] {
    if {$word eq ""} continue
    lassign [split $word =] name levels
    if {$name eq $unit} {
      return $levels
    }
  }
  return 0
}

# the net a given number of buffers up the tree from a net, with the buffers passed
proc tree_up {net levels} {
  set passed {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      error "port_eco: net [$net getName] is not driven by a buffer, so no tap $levels levels up"
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $passed]
}
