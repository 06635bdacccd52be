# Mythen-GDC floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sum the areas of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# take the frozen die and core polygons of the settings
set die $::env(DIE_AREA)
set core $::env(CORE_AREA)
set width 0.0
set height 0.0
foreach {x y} $die {
  set width [expr {max($width, $x)}]
  set height [expr {max($height, $y)}]
}
foreach {x y} $die {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set half_width $x
    set half_height $y
  }
}
if {[llength $die] != 12 || ![info exists half_width]} {
  error "floorplan: DIE_AREA is not an L: $die"
}

# stop unless the core is the die inset by the margin
# Macro rows, bump sources and the strap offsets of the grid all count from that margin.
set margin $::env(CORE_MARGIN)
set inset [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
if {[llength $core] != [llength $inset]} {
  error "floorplan: CORE_AREA has [llength $core] numbers, not [llength $inset]"
}
foreach given $core expected $inset {
  if {abs($given - $expected) > 1e-6} {
    error "floorplan: CORE_AREA is not DIE_AREA inset by CORE_MARGIN ($margin um): $core"
  }
}

# measure the core polygon
set core_area 0.0
foreach {x0 y0} $core {x1 y1} [concat [lrange $core 2 end] [lrange $core 0 1]] {
  set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set core_area [expr {abs($core_area)}]
puts [format "outline: %.2f x %.2f um, notch %.2f x %.2f um" $width $height $half_width $half_height]
puts [format "cells %.1f um2, macros %.1f um2, L-shaped core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# make the polygon die and its rows
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source flow/layers.tcl

# place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# insert taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# swap flops for scan flops
source flow/scan_swap.tcl

# build the power grid
source flow/power_grid.tcl

# check macros and supplies
source flow/checks.tcl

# record the outline for later stages
set outline [open $::env(RESULTS_DIR)/outline.txt w]
puts $outline "width $width"
puts $outline "height $height"
puts $outline "cell_area $cell_area"
puts $outline "macro_area $macro_area"
puts $outline "core_area $core_area"
puts $outline "utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]"
close $outline

# list the bumps of the checkerboard whose centres lie inside the core as supply sources
# A bump feeds the M9 straps of its own net that its 16 um pad covers, so each one is
# given as five points 4 um apart along each of those straps, leaving out points that
# fall outside the core. A pad may overhang a core edge, since the bumps follow the
# chip's grid.
proc in_core {x y} {
  global width height half_width half_height margin
  expr {$x > $margin && $x < $width - $margin && $y > $margin && $y < $height - $margin
    && !($x > $half_width - $margin && $y > $half_height - $margin)}
}
set pitch $::env(BUMP_PITCH)
set strap_pitch $::env(BUMP_STRAP_PITCH)
set strap_offset $::env(BUMP_STRAP_OFFSET)
set pad 16.0
set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
set bump_centres {}
for {set i 0} {$::env(BUMP_OFFSET_X) + $i * $pitch < $width} {incr i} {
  for {set j 0} {$::env(BUMP_OFFSET_Y) + $j * $pitch < $height} {incr j} {
    set x [expr {$::env(BUMP_OFFSET_X) + $i * $pitch}]
    set y [expr {$::env(BUMP_OFFSET_Y) + $j * $pitch}]
    if {![in_core $x $y]} continue
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set first [expr {$net eq "VDD" ? $x - $strap_offset : $x + $strap_offset}]
    dict incr bump_count $net
    lappend bump_centres $x $y $net
    foreach strap {-2 -1 0 1 2} {
      set strap_x [expr {$first + $strap * $strap_pitch}]
      if {abs($strap_x - $x) > $pad / 2} continue
      foreach step {-8 -4 0 4 8} {
        if {[in_core $strap_x [expr {$y + $step}]]} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
        }
      }
    }
  }
}
set bumps [open $::env(RESULTS_DIR)/bumps.toml w]
dict for {net points} $sources {
  puts $bumps "sources.$net = \[[join $points {, }]\]"
}
close $bumps
puts "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS"

# report how far each macro lies from the nearest bump of each net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set reach [dict create VDD 1e9 VSS 1e9]
  foreach {x y net} $bump_centres {
    set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
    dict set reach $net [expr {min([dict get $reach $net], hypot($dx, $dy))}]
  }
  puts [format "bumps: %s %.1f um from VDD, %.1f um from VSS" [$inst getName] [dict get $reach VDD] [dict get $reach VSS]]
}

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
