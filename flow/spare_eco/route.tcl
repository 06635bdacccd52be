# Mythen-GDC tie net wiring

set ::clock_tree_built 1
source flow/load.tcl
source flow/gate_eco/common.tcl
source flow/spare_eco/common.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# read the tie nets' entries from the NETS section of the held route's DEF
set tie_names [lmap net [spare_tie_nets $block] {$net getName}]
set stream [open $::env(HOLD_ROUTED_DEF)]
set entries [dict create]
set in_nets 0
set name ""
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} continue
  if {$line eq "END NETS"} break
  if {[regexp {^\s*- (\S+)} $line -> entry_name]} {
    set name [expr {$entry_name in $tie_names ? $entry_name : ""}]
  }
  if {$name ne ""} {
    dict append entries $name "$line\n"
  }
}
close $stream
if {[dict size $entries] != [llength $tie_names]} {
  error "spare_eco: [dict size $entries] of [llength $tie_names] tie nets found in $::env(HOLD_ROUTED_DEF)"
}

# Write one net's DEF wiring into the database through the wire encoder. Only the forms
# that the router writes for a plain signal net are taken, and any other word stops the stage.
proc encode_wiring {block tech net text} {
  set text [string map {( " ( " ) " ) " ; " ; "} $text]
  set routed [string first "+ ROUTED " $text]
  if {$routed < 0} {
    error "spare_eco: [$net getName] has no wiring in the held route"
  }
  set tokens [regexp -all -inline {\S+} [string range $text [expr {$routed + 9}] end]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set last_x ""
  set last_y ""
  set start_path 1
  set count [llength $tokens]
  for {set k 0} {$k < $count} {incr k} {
    set token [lindex $tokens $k]
    if {$start_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "spare_eco: [$net getName]: no layer $token"
      }
      $encoder newPath $layer ROUTED
      set start_path 0
      continue
    }
    switch -- $token {
      ";" break
      NEW {
        set start_path 1
      }
      ( {
        set values {}
        incr k
        while {[lindex $tokens $k] ne ")"} {
          lappend values [lindex $tokens $k]
          incr k
        }
        lassign $values x y extension
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y $extension
        } elseif {[llength $values] == 2} {
          $encoder addPoint $x $y
        } else {
          error "spare_eco: [$net getName]: point ( $values )"
        }
        set last_x $x
        set last_y $y
      }
      RECT {
        lassign [lrange $tokens [expr {$k + 2}] [expr {$k + 5}]] x0 y0 x1 y1
        if {[lindex $tokens [expr {$k + 1}]] ne "(" || [lindex $tokens [expr {$k + 6}]] ne ")"} {
          error "spare_eco: [$net getName]: patch after ( $last_x $last_y )"
        }
        $encoder addRect $x0 $y0 $x1 $y1
        incr k 6
      }
      default {
        if {[string index $token 0] eq "+"} {
          error "spare_eco: [$net getName]: $token after the wiring"
        }
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "spare_eco: [$net getName]: unknown word $token"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

# give the tie nets their wires, and leave every other net as the start has it
foreach name $tie_names {
  set net [$block findNet $name]
  encode_wiring $block $tech $net [dict get $entries $name]
}
puts "spare_eco: wiring of [llength $tie_names] tie nets taken from the held route"

# set dont_touch on every spare and tie cell, as the last edit
set_dont_touch [get_cells spare_*]
set touched 0
foreach inst [spare_insts $block] {
  if {[$inst isDoNotTouch]} {
    incr touched
  }
}
if {$touched != [llength [spare_insts $block]]} {
  error "spare_eco: dont_touch on $touched of [llength [spare_insts $block]] spare cells"
}
puts "spare_eco: dont_touch on $touched spare and tie cells"

write_db $results/2_route.odb
write_def $results/2_route.def

# check the wires against the router's rules and for antennas
detailed_route -check_only -output_drc $reports/drc_route.rpt
source flow/markers.tcl
set markers [router_markers $reports/drc_route.rpt]
puts "spare_eco: $markers router markers"
puts "spare_eco: [check_antennas -report_file $reports/antenna_route.rpt] antenna violations"
if {$markers} {
  error "spare_eco: $markers router markers on the routed layout"
}
