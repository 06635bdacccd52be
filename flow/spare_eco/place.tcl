# Mythen-GDC spare cell placement

set ::clock_tree_built 1
source flow/load.tcl
source flow/gate_eco/common.tcl
source flow/spare_eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# check the cluster masters
set masters [lsort -unique [concat [dict values $::spare_cells] [lindex $::spare_gate 1] $::spare_tie_master]]
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name $masters {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare_eco: no cell $name in the libraries read"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    error "spare_eco: no timing view of $name"
  }
  set count [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
  puts "spare_eco: master $name, dont_use [get_property $lib_cell dont_use], $count in the start"
}

# collect the rows of the standard cells
set dbu [$block getDefUnits]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set pitch [expr {round($::env(SPARE_ECO_PITCH) * $dbu)}]
if {$pitch % $row_height != 0 || $pitch % $site_width != 0} {
  error "spare_eco: pitch $::env(SPARE_ECO_PITCH) um is no multiple of the row height and the site width"
}
set rows {}
set origin_x ""
set origin_y ""
set extent_x 0
set extent_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  if {$origin_x eq "" || [$box xMin] < $origin_x} { set origin_x [$box xMin] }
  if {$origin_y eq "" || [$box yMin] < $origin_y} { set origin_y [$box yMin] }
  if {[$box xMax] > $extent_x} { set extent_x [$box xMax] }
  if {[$box yMax] > $extent_y} { set extent_y [$box yMax] }
}

# check that no row reaches into the notch, the missing NE quarter of the L, or a macro halo
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set macro_boxes {}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach row $rows {
  lassign $row x0 y0 x1
  if {$x1 > $notch_x && $y0 + $row_height > $notch_y} {
    error "spare_eco: a row at y $y0 reaches into the notch"
  }
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y0 + $row_height} {
      error "spare_eco: a row at y $y0 crosses a macro halo"
    }
  }
}

# collect the stretches of each row that placed cells of the start occupy
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  for {set y [expr {$origin_y + (([$box yMin] - $origin_y) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# collect the stretches of each row that wires of the start on M1 and M2 cover, widened by
# the clearance
set clearance [expr {round($::env(SPARE_ECO_WIRE_CLEARANCE) * $dbu)}]
set wired [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} continue
    set box [$shape getBox]
    set x0 [expr {[$box xMin] - $clearance}]
    set x1 [expr {[$box xMax] + $clearance}]
    set y0 [expr {[$box yMin] - $clearance}]
    set y1 [expr {[$box yMax] + $clearance}]
    for {set y [expr {$origin_y + (($y0 - $origin_y) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
      dict lappend wired $y [list $x0 $x1]
    }
  }
}
dict for {y stretches} $wired {
  dict set wired $y [lsort -integer -index 0 $stretches]
}

# free stretches of a row segment, clipped to [lo, hi)
proc free_stretches {occupied x0 y x1 lo hi} {
  set lo [expr {max($x0, $lo)}]
  set hi [expr {min($x1, $hi)}]
  if {$hi <= $lo} {
    return {}
  }
  set taken {}
  if {[dict exists $occupied $y]} {
    set taken [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set free {}
  set start $lo
  foreach stretch $taken {
    lassign $stretch a b
    if {$b <= $start || $a >= $hi} continue
    if {$a > $start} {
      lappend free [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $hi} {
    lappend free [list $start $hi]
  }
  return $free
}

# measure every square of the grid by its rows, and keep their free stretches and centre
set columns [expr {($extent_x - $origin_x + $pitch - 1) / $pitch}]
set grid_rows [expr {($extent_y - $origin_y + $pitch - 1) / $pitch}]
set min_share $::env(SPARE_ECO_MIN_ROW_SHARE)
set squares {}
set dropped {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set sx [expr {$origin_x + $i * $pitch}]
    set sy [expr {$origin_y + $j * $pitch}]
    set area 0
    set moment_x 0.0
    set moment_y 0.0
    set gaps {}
    set free_area 0
    foreach row $rows {
      lassign $row x0 y x1 orient
      if {$y < $sy || $y >= $sy + $pitch} continue
      set lo [expr {max($x0, $sx)}]
      set hi [expr {min($x1, $sx + $pitch)}]
      if {$hi <= $lo} continue
      set length [expr {$hi - $lo}]
      incr area [expr {$length * $row_height}]
      set moment_x [expr {$moment_x + ($lo + $hi) / 2.0 * $length}]
      set moment_y [expr {$moment_y + ($y + $row_height / 2.0) * $length}]
      foreach stretch [free_stretches $occupied $x0 $y $x1 $sx [expr {$sx + $pitch}]] {
        lassign $stretch a b
        lappend gaps [list $y $a $b $orient]
        incr free_area [expr {($b - $a) * $row_height}]
      }
    }
    if {$area == 0} continue
    set share [expr {double($area) / ($pitch * $pitch)}]
    set record [list i $i j $j x $sx y $sy area $area free $free_area share $share]
    if {$share < $min_share} {
      lappend dropped $record
      continue
    }
    set total_length [expr {$area / $row_height}]
    lappend record centre_x [expr {round($moment_x / $total_length)}] centre_y [expr {round($moment_y / $total_length)}] gaps $gaps
    lappend squares $record
  }
}

# read the places where the router found a spare pin shut in by held wires in an earlier pass
# Each line holds a cell name, x and y in database units, and the cell may not overlap that
# place again.
set avoid [dict create]
if {[info exists ::env(SPARE_ECO_AVOID)] && [file exists $::env(SPARE_ECO_AVOID)]} {
  set stream [open $::env(SPARE_ECO_AVOID)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      dict lappend avoid [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $stream
  puts "spare_eco: [dict size $avoid] cells kept off the places where their pins were shut in"
}

# Pack a cluster into a square's free stretches, the widest cell first, each as near the
# centre of the square's rows as it can stand. A cell goes where no wire of the start on M1
# or M2 (via pads included) comes within the clearance of it, wherever the square allows,
# because the flop and the clock gate have M2 shapes of their own and a pin under held M2
# can be shut in. No gap of one site is left beside a cell, since the legalizer may refuse
# it. Returns the places, the stretches left and the cells that had to go under held wires,
# or "" without room.
proc pack_cluster {cells square masters_by_name site_width} {
  global avoid wired
  set gaps [dict get $square gaps]
  set centre_x [dict get $square centre_x]
  set centre_y [dict get $square centre_y]
  set order {}
  foreach {name master} $cells {
    lappend order [list $name [[dict get $masters_by_name $master] getWidth]]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set places {}
  set under_wires {}
  foreach cell $order {
    lassign $cell name width
    set best ""
    foreach clear_only {1 0} {
      set best_cost ""
      for {set k 0} {$k < [llength $gaps]} {incr k} {
        lassign [lindex $gaps $k] y a b orient
        if {$b - $a < $width} continue
        if {$clear_only} {
          set stretches [clear_stretches $wired $y $a $b]
        } else {
          set stretches [list [list $a $b]]
        }
        foreach stretch $stretches {
          lassign $stretch c0 c1
          set c0 [expr {$a + (($c0 - $a + $site_width - 1) / $site_width) * $site_width}]
          set c1 [expr {$a + (($c1 - $a) / $site_width) * $site_width}]
          if {$c1 - $c0 < $width} continue
          set middle [expr {$a + (($centre_x - $width / 2 - $a) / $site_width) * $site_width}]
          set middle [expr {min(max($middle, $c0), $c1 - $width)}]
          foreach x [list $c0 [expr {$c1 - $width}] $middle] {
            foreach step [list 0 $site_width -$site_width] {
              set x1 [expr {$x + $step}]
              if {$x1 < $c0 || $x1 + $width > $c1} continue
              set left [expr {$x1 - $a}]
              set right [expr {$b - $x1 - $width}]
              if {$left == $site_width || $right == $site_width} continue
              if {[shut_in $avoid $name $x1 $y $width]} continue
              set cost [expr {hypot($x1 + $width / 2.0 - $centre_x, $y - $centre_y)}]
              # under held wires, take the place that they cover least
              if {!$clear_only} {
                set cost [expr {$cost + 1000.0 * [covered_length $wired $y $x1 [expr {$x1 + $width}]]}]
              }
              if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $k $x1]
              }
              break
            }
          }
        }
      }
      if {$best ne ""} {
        if {!$clear_only} {
          lappend under_wires $name
        }
        break
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best k x
    lassign [lindex $gaps $k] y a b orient
    set rest {}
    if {$x > $a} {
      lappend rest [list $y $a $x $orient]
    }
    if {$x + $width < $b} {
      lappend rest [list $y [expr {$x + $width}] $b $orient]
    }
    set gaps [lreplace $gaps $k $k {*}$rest]
    lappend places $name [list $x $y $orient]
  }
  return [list $places $gaps $under_wires]
}

# stretches of [a, b) in the row at y that no held wire comes near
proc clear_stretches {wired y a b} {
  set clear {}
  set start $a
  if {[dict exists $wired $y]} {
    foreach stretch [dict get $wired $y] {
      lassign $stretch w0 w1
      if {$w1 <= $start} continue
      if {$w0 >= $b} break
      if {$w0 > $start} {
        lappend clear [list $start $w0]
      }
      set start [expr {max($start, $w1)}]
    }
  }
  if {$start < $b} {
    lappend clear [list $start $b]
  }
  return $clear
}

# length of [a, b) in the row at y that held wires come near
proc covered_length {wired y a b} {
  set length 0
  set start $a
  if {[dict exists $wired $y]} {
    foreach stretch [dict get $wired $y] {
      lassign $stretch w0 w1
      if {$w1 <= $start} continue
      if {$w0 >= $b} break
      incr length [expr {min($w1, $b) - max($w0, $start)}]
      set start [expr {min($w1, $b)}]
    }
  }
  return $length
}

# whether a cell at x, y would overlap a place where its pins were shut in
proc shut_in {avoid name x y width} {
  if {![dict exists $avoid $name]} {
    return 0
  }
  foreach place [dict get $avoid $name] {
    lassign $place ax ay
    if {$ay == $y && $ax < $x + $width && $x < $ax + $width} {
      return 1
    }
  }
  return 0
}

set masters_by_name [dict create]
foreach name $masters {
  dict set masters_by_name $name [$db findMaster $name]
}

# give every kept square its cluster, and hand the cluster of a square without room to the
# nearest square that takes it
set cluster 0
set placements [dict create]
set cluster_square [dict create]
set moved_clusters {}
set under_wires {}
set full {}
for {set s 0} {$s < [llength $squares]} {incr s} {
  incr cluster
  set cells [cluster_cells $cluster]
  set packed [pack_cluster $cells [lindex $squares $s] $masters_by_name $site_width]
  if {$packed eq ""} {
    lappend full [list $s $cluster]
    continue
  }
  lassign $packed places gaps under
  lappend under_wires {*}$under
  lset squares $s [dict replace [lindex $squares $s] gaps $gaps]
  dict set placements $cluster $places
  dict set cluster_square $cluster $s
}
foreach entry $full {
  lassign $entry s cluster
  set home [lindex $squares $s]
  set order {}
  for {set t 0} {$t < [llength $squares]} {incr t} {
    if {$t == $s} continue
    set other [lindex $squares $t]
    lappend order [list $t [expr {hypot([dict get $other x] - [dict get $home x], [dict get $other y] - [dict get $home y])}]]
  }
  set taken ""
  foreach candidate [lsort -real -index 1 $order] {
    set t [lindex $candidate 0]
    set packed [pack_cluster [cluster_cells $cluster] [lindex $squares $t] $masters_by_name $site_width]
    if {$packed ne ""} {
      lassign $packed places gaps under
      lappend under_wires {*}$under
      lset squares $t [dict replace [lindex $squares $t] gaps $gaps]
      dict set placements $cluster $places
      dict set cluster_square $cluster $t
      set taken $t
      break
    }
  }
  if {$taken eq ""} {
    error "spare_eco: no square has room for cluster $cluster"
  }
  lappend moved_clusters [list $cluster $s $taken]
}

# lock every cell of the start where it stands
set before [all_net_pins $block]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_status [lock_start_cells $block]

# create the cells and join their supply pins first
set new_cells {}
dict for {cluster places} $placements {
  foreach {name master} [cluster_cells $cluster] {
    set inst [odb::dbInst_create $block [dict get $masters_by_name $master] $name]
    if {$inst eq "NULL"} {
      error "spare_eco: $name could not be created"
    }
    lappend new_cells $inst
  }
}
global_connect
set open_supplies 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "spare_eco: $open_supplies supply pins of the spares are open after global_connect"
}
puts "spare_eco: [llength $new_cells] cells created, supply pins joined"

# tie every input of a cluster to its tie cell, and leave every output open
dict for {cluster places} $placements {
  set tie_net [odb::dbNet_create $block [tie_net_name $cluster]]
  $tie_net setSigType SIGNAL
  foreach {name master} [cluster_cells $cluster] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$name eq [tie_cell_name $cluster]} {
        if {[$mterm getName] eq $::spare_tie_pin} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
}

# place each cell where its cluster was packed, then legalize the new cells alone
dict for {cluster places} $placements {
  foreach {name place} $places {
    lassign $place x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
unlock_start_cells $block $start_status

# check that no start cell moved or changed master, and that no start net changed pins
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {$now ne [dict get $start_places $name]} {
    puts "spare_eco: start cell $name changed from [dict get $start_places $name] to $now"
    incr faults
  }
}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    puts "spare_eco: start net $name changed its pins"
    incr faults
  }
}

# check that each new cell lies in its square, and note where the legalizer moved one
set moved 0
dict for {cluster places} $placements {
  set square [lindex $squares [dict get $cluster_square $cluster]]
  set sx [dict get $square x]
  set sy [dict get $square y]
  foreach {name place} $places {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < $sx || [$box yMin] < $sy || [$box xMax] > $sx + $pitch || [$box yMax] > $sy + $pitch} {
      puts "spare_eco: $name lies outside its square"
      incr faults
    }
    if {[$inst getLocation] ne [lrange $place 0 1]} {
      incr moved
    }
  }
}
if {$faults} {
  error "spare_eco: $faults faults in the placement"
}
puts "spare_eco: no start cell moved, every new cell in its square, $moved moved by the legalizer"
puts "spare_eco: [llength $under_wires] cells under held wires, for want of a clear place in their square: [join $under_wires {, }]"

# write the plan
proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}
set start_cells 0
dict for {name place} $start_places {
  set master [lindex $place 2]
  if {![string match "TAPCELL*" $master] && ![[$db findMaster $master] isBlock]} {
    incr start_cells
  }
}
set counts [dict create]
foreach inst [spare_insts $block] {
  dict incr counts [[$inst getMaster] getName]
}
set total [llength [spare_insts $block]]
set plan [open $reports/plan.rpt w]
puts $plan "# spare plan, written by flow/spare_eco/place.tcl"
puts $plan "pitch [um $pitch] um ([expr {$pitch / $row_height}] rows, [expr {$pitch / $site_width}] sites), grid origin ([um $origin_x], [um $origin_y]) um, $columns columns by $grid_rows rows"
puts $plan "squares with rows: [expr {[llength $squares] + [llength $dropped]}], kept [llength $squares], dropped [llength $dropped] (rows under [format %.0f [expr {$min_share * 100}]]% of the square)"
puts $plan "clusters [dict size $placements], cells $total, start cells $start_cells (besides macros and taps), share [format %.2f [expr {100.0 * $total / $start_cells}]]%"
puts $plan ""
puts $plan "cells by master"
dict for {master count} [lsort -stride 2 $counts] {
  puts $plan [format "  %-22s %5d" $master $count]
}
puts $plan ""
puts $plan "dropped squares (column row, lower left in um, row area um2, share)"
foreach square $dropped {
  puts $plan [format "  %2d %2d  (%s, %s)  %7.1f  %4.1f%%" [dict get $square i] [dict get $square j] \
    [um [dict get $square x]] [um [dict get $square y]] [expr {[dict get $square area] / 1e6}] [expr {100 * [dict get $square share]}]]
}
puts $plan ""
puts $plan "cells under held wires, for want of a clear place in their square"
if {[llength $under_wires] == 0} {
  puts $plan "  none"
}
foreach name $under_wires {
  puts $plan "  $name"
}
puts $plan ""
puts $plan "squares without room for their cluster"
if {[llength $moved_clusters] == 0} {
  puts $plan "  none"
}
foreach entry $moved_clusters {
  lassign $entry cluster from to
  set a [lindex $squares $from]
  set b [lindex $squares $to]
  puts $plan "  square [dict get $a i] [dict get $a j]: cluster [cluster_prefix $cluster] placed in square [dict get $b i] [dict get $b j]"
}
puts $plan ""
puts $plan "clusters (name, column row, square lower left in um, row area um2, free area um2, cells, centre of the cells in um)"
dict for {cluster places} $placements {
  set square [lindex $squares [dict get $cluster_square $cluster]]
  set xs {}
  set ys {}
  foreach {name place} $places {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  puts $plan [format "  %s  %2d %2d  (%s, %s)  %7.1f  %7.1f  %2d  (%s, %s)" [cluster_prefix $cluster] [dict get $square i] [dict get $square j] \
    [um [dict get $square x]] [um [dict get $square y]] [expr {[dict get $square area] / 1e6}] [expr {[dict get $square free] / 1e6}] \
    [expr {[llength $places] / 2}] [um $cx] [um $cy]]
}
close $plan
puts "spare_eco: [dict size $placements] clusters, $total cells, [format %.2f [expr {100.0 * $total / $start_cells}]]% of $start_cells placed cells"

write_db $results/1_place.odb
write_def $results/1_place.def
