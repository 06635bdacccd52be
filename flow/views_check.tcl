# Mythen-GDC hand-off views read back

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_CHECK_STEP)
set faults 0

proc fault {text} {
  incr ::faults
  puts "views check: fault: $text"
}

# compare two sets of pin names and directions, naming a few of the differences
proc compare_pins {what pins reference_what reference} {
  set missing {}
  set turned {}
  dict for {name direction} $reference {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  foreach {list text} [list $missing "$what lacks [llength $missing] pins of $reference_what" \
                            $extra "$what has [llength $extra] pins that $reference_what lacks" \
                            $turned "$what turns [llength $turned] pins against $reference_what"] {
    if {[llength $list]} {
      fault "$text, such as [lrange [lsort $list] 0 4]"
    }
  }
  puts "views check: [dict size $pins] pins of $what against [dict size $reference] of $reference_what"
}

# pins of the block in the timing view
proc timing_view_pins {library} {
  set pins {}
  foreach pin [get_lib_pins -quiet $library/mythen_gdc/*] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  if {![dict size $pins]} {
    fault "the timing view $library has no cell mythen_gdc with pins"
  }
  return $pins
}

# a net driven by a tie cell, or a constant of the netlist
proc on_tie_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    return [expr {![llength [get_ports -quiet -of_objects $net]] && [sta::pin_sim_logic_value $pin] in {0 1}}]
  }
  if {[llength $drivers] != 1} {
    return 0
  }
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $drivers] ref_name]]
  return [expr {$master ne "NULL" && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

# a pin of a cell with the spare prefix and every clock pin on a tie net
proc spare_pin {name} {
  if {![string match spare_* $name]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set clocks 0
  foreach clock [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock is_clock]} {
      if {![on_tie_net $clock]} {
        return 0
      }
      incr clocks
    }
  }
  return [expr {$clocks > 0}]
}

# abstract on the kit's technology, against the slow timing view
if {$step eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/mythen_gdc.lef
  set master [[ord::get_db] findMaster mythen_gdc]
  if {$master eq "NULL"} {
    fault "the abstract has no macro mythen_gdc"
    exit 1
  }
  if {[$master getType] ne "BLOCK"} {
    fault "the abstract's macro is of class [$master getType], not BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
            && [$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $width && [$box yMax] <= $height} {
          incr shapes
        }
      }
    }
    if {!$shapes} {
      fault "abstract pin $name has no shape on a routing layer inside the outline"
    }
    dict set pins $name [string tolower [$mterm getIoType]]
  }
  if {[llength $supplies] < 2} {
    fault "the abstract has supply pins [list $supplies], not both rails"
  }
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "views check: abstract %.2f x %.2f um, %d signal pins, supplies %s" \
    [expr {double($width) / $microns}] [expr {double($height) / $microns}] [dict size $pins] [lsort $supplies]]

  read_liberty $views/mythen_gdc_slow.lib
  compare_pins "the abstract" $pins "the slow timing view" [timing_view_pins mythen_gdc_slow]
  puts "views check: abstract read back with $faults faults"
  exit [expr {$faults > 0}]
}

# kit cells of one corner in every threshold flavour, macros last
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# netlist on the kit's cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $views/mythen_gdc.v
link_design mythen_gdc
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "views check: netlist with [llength [get_cells *]] cells and [dict size $ports] ports"

# parasitics on every net that has a load
# Drivers that reach no load (unread inputs, unused adder outputs) have no wires to annotate.
read_spef $views/mythen_gdc.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
  fault "the parasitic annotation report could not be read: [lindex [split [string trim $annotation] \n] 0]"
} else {
  set loaded {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      fault "unannotated driver $name is not in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                           [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial > 0} {
    fault "[llength $loaded] loaded drivers without parasitics and $partial with only part of them, such as [lrange $loaded 0 4]"
  } else {
    puts "views check: parasitics on every loaded net, $count drivers without a load left out"
  }
}

# timing view of this mode at this corner against the netlist
set library [expr {$mode eq "func" ? "mythen_gdc_$corner" : "mythen_gdc_${mode}_$corner"}]
read_liberty $views/$library.lib
compare_pins "the $mode $corner timing view" [timing_view_pins $library] "the netlist" $ports

# constraints, counting each object query that matches nothing
# The timer only warns about such a query, and not in the same words for every kind of
# object, so each query is wrapped and its empty results are kept.
set unmatched {}
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
  rename ::sta::$command ::sta::views_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::sta::views_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
  rename ::$command ""
  interp alias {} ::$command {} ::sta::$command
}
set sdc $views/mythen_gdc_${mode}_$corner.sdc
read_sdc $sdc
foreach query $unmatched {
  fault "[file tail $sdc]: $query matches nothing"
}

# time the mode at this corner
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "views check: $mode $corner [string trim $setup], [string trim $hold]"

# check the setup, leaving out the pins of spare cells
# A spare flop's clock is tied, so check_setup lists it as an unclocked register. Such a pin
# is left out only when its cell has the spare prefix and every clock pin on a tie net.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks }
set groups {}
set spares {}
foreach line [split [string trim $report] \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> what]} {
    lappend groups [dict create header $line what $what kept {} spares 0]
  } elseif {[llength $groups] && [regexp {^\s+(\S.*)$} $line -> item]} {
    set group [lindex $groups end]
    if {[spare_pin $item]} {
      lappend spares $item
      dict incr group spares
    } else {
      dict lappend group kept $item
    }
    lset groups end $group
  } elseif {$line ne ""} {
    lappend groups [dict create header $line what "" kept {} spares 0]
  }
}
if {[llength $spares]} {
  puts "views check: $mode $corner [llength $spares] pins of spare cells left out of check_setup (prefix spare_, clock on a tie net)"
  foreach pin $spares {
    puts "  $pin"
  }
}
foreach group $groups {
  set kept [dict get $group kept]
  if {![dict get $group spares]} {
    fault "check_setup on [file tail $sdc] is not clean: [dict get $group header]"
    break
  }
  if {[llength $kept]} {
    fault "check_setup on [file tail $sdc] is not clean: [llength $kept] [dict get $group what], such as [lrange $kept 0 4]"
    break
  }
}
puts "views check: $mode $corner read back with $faults faults"
exit [expr {$faults > 0}]
