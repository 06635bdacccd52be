# Mythen-GDC release 2.1: what the stages of the macro clock gate ECO share

# the vertex table macros, found by their master inside the vertex table
proc vertex_table_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "u_vertex_table.*" [$inst getName]]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

# the instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the pin on a net of an instance's input that a clock passes through
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName] ([[$inst getMaster] getName])"
}

# each net's pins, with their cells' masters and places, to find the nets that a step touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc all_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# take the wires off every net whose pins changed or moved since BEFORE, and count them
proc destroy_touched_wires {block before} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  return $touched
}

# fix every cell of the start where it stands, noting its status, and give it back after
proc lock_start_cells {block} {
  set status [dict create]
  foreach inst [$block getInsts] {
    set placement [$inst getPlacementStatus]
    dict set status [$inst getName] $placement
    if {$placement in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc unlock_start_cells {block status} {
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $placement in {PLACED FIRM}} {
      $inst setPlacementStatus $placement
    }
  }
}

# a stage's saved database, as the next stage and make read it
proc save_stage {results name} {
  write_db $results/$name.odb
  puts "gate_eco: saved $results/$name.odb"
}
