# Mythen-GDC macro placement

# find the macros by master and unit
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set ingress_buffers [find_macros fakeregfile_64x64 *ingress*]
set fit_buffer [find_macros fakeregfile_64x64 *fit*]
set vertex_tables [find_macros fakeram_256x64 *vertex*]
set cache_banks [find_macros fakeram_256x64 *cache*]
foreach {unit names count} [list ingress $ingress_buffers 2 fit $fit_buffer 1 vertex $vertex_tables 2 cache $cache_banks 8] {
  if {[llength $names] != $count} {
    error "floorplan: expected $count $unit macros, found [llength $names]: $names"
  }
}

# snap down to the M4 pin grid, which place_macro would otherwise round up
proc pin_grid {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

set ram_width 16.72
set ram_height 42.0
set regfile_width 8.36
set regfile_height 28.0
set channel $::env(MACRO_CHANNEL)
set core_east [expr {$width - $margin}]
set core_north [expr {$height - $margin}]
set band_north [expr {$half_height - $margin}]
set arm_east [expr {$half_width - $margin}]

# cache banks in pairs along the top of the south band
# Each pair faces its pins into a shared channel, with the west bank mirrored and the east
# one upright. Neighbouring pairs stand back to back, and the row ends flush with the east edge.
set bank_y [pin_grid [expr {$band_north - $ram_height}]]
set x [expr {$core_east - $ram_width}]
foreach {east_bank west_bank} [lreverse $cache_banks] {
  place_macro -macro_name $east_bank -location [list $x $bank_y] -orientation R0
  set x [expr {$x - $channel - $ram_width}]
  place_macro -macro_name $west_bank -location [list $x $bank_y] -orientation MY
  set x [expr {$x - $ram_width}]
}
set bank_row_west [expr {$x + $ram_width}]

# vertex tables at the arm's south end, pins west towards the coordinate generator
# They stand a few rows above the bank row, so that the rails between the two rows of
# macros reach the core straps wherever the bank channels end.
set vertex_y [pin_grid [expr {$bank_y + $ram_height + $::env(MACRO_STACK_GAP)}]]
set x [expr {$arm_east - $channel - $ram_width}]
foreach name [lreverse $vertex_tables] {
  place_macro -macro_name $name -location [list $x $vertex_y] -orientation R0
  set x [expr {$x - $channel - $ram_width}]
}
if {$bank_row_west < $margin + $channel} {
  error "floorplan: the bank row leaves less than $channel um at the west edge"
}

# ingress buffers under the arm's north edge, pins east towards the packet pins
set ingress_y [pin_grid [expr {$core_north - $regfile_height}]]
if {$ingress_y < $vertex_y + $ram_height} {
  error "floorplan: the arm is too short for the vertex tables below the ingress buffers"
}
set x [expr {$arm_east - $channel - $regfile_width}]
foreach name [lreverse $ingress_buffers] {
  place_macro -macro_name $name -location [list $x $ingress_y] -orientation MY
  set x [expr {$x - $channel - $regfile_width}]
}

# fit buffer west of the ingress buffers, pins east into the fit engine
# In the arm's north-west corner it lay 75 um from the nearest ground bump and its drop
# missed the specification's bar, so it stands in the ingress row, 25 um from that bump.
place_macro -macro_name $fit_buffer -location [list $x $ingress_y] -orientation MY

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

