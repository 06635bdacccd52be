# Mythen-GDC floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height 0.27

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

# size the L-shaped outline for the target utilization
# The core is the die inset by the margin, so its area is
#   (W - 2m)(H/2 - 2m) + (W/2 - 2m)(H/2)   with W = aspect * H.
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$aspect * $height}]
  set trial_area [expr {($width - 2*$margin) * ($height/2 - 2*$margin) + ($width/2 - 2*$margin) * $height/2}]
  if {$trial_area < $core_target} { set low $height } else { set high $height }
}

# snap the half sizes up to whole rows and sites
set grid [expr {2 * $row_height}]
set half_height [expr {ceil($high / 2 / $grid) * $grid}]
set half_width [expr {ceil($aspect * $high / 2 / $grid) * $grid}]
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
set core_area [expr {($width - 2*$margin) * ($half_height - 2*$margin) + ($half_width - 2*$margin) * $half_height}]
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

# list the bumps of the checkerboard whose centres lie inside the L as supply sources
# A bump feeds the M9 straps of its own net that its 16 um pad covers, so each one is
# given as five points 4 um apart along each of those straps, leaving out points that
# fall outside the core. A pad may overhang the notch edge, since the bumps follow the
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
for {set i 0} {($i + 0.5) * $pitch < $width} {incr i} {
  for {set j 0} {($j + 0.5) * $pitch < $height} {incr j} {
    set x [expr {($i + 0.5) * $pitch}]
    set y [expr {($j + 0.5) * $pitch}]
    if {$x > $half_width && $y > $half_height} continue
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set first [expr {$net eq "VDD" ? $x - $strap_offset : $x + $strap_offset}]
    dict incr bump_count $net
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

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
