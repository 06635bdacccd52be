# Mythen-GDC layout checks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults 0

# check that macros are fixed, upright or mirrored, inside the core and apart
set core_box [$block getCoreArea]
set notch_x [$core_box xMax]
set notch_y [$core_box yMax]
foreach point [[$block getCoreAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$core_box xMin] && $x < [$core_box xMax] && $y > [$core_box yMin] && $y < [$core_box yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is not fixed"; incr faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: macro $name is turned to [$inst getOrient]"; incr faults
  }
  if {$x0 < [$core_box xMin] || $y0 < [$core_box yMin] || $x1 > [$core_box xMax] || $y1 > [$core_box yMax]
      || ($x1 > $notch_x && $y1 > $notch_y)} {
    puts "check: macro $name lies outside the core"; incr faults
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      puts "check: macros $name and $other overlap"; incr faults
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
puts "check: [expr {[llength $boxes] / 5}] macros looked at"

# check that every supply pin is on its net and each grid is in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "check: $open_supplies supply pins are unconnected"; incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: $net grid: $message"; incr faults
  }
}

# check that no endpoint is left without a constraint
if {[info exists check_timing] && $check_timing} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $report] ne ""} {
    puts $report; incr faults
  }
}

if {$faults} {
  error "check: $faults faults"
}
puts "check: clean"
