# Mythen-GDC pin placement

set pin_length 0.384
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.012
set edge_clearance 2.0

# list the ports of a group in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spread a group of pins evenly along one edge, each on a routing track
proc spread_pins {names edge position from to} {
  global pin_length pin_width track_pitch track_offset
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set on_track [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list [expr {$position + $pin_length / 2}] $on_track] \
          -pin_size [list $pin_length $pin_width]
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$position - $pin_length / 2}] $on_track] \
          -pin_size [list $pin_length $pin_width]
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $on_track [expr {$position + $pin_length / 2}]] \
          -pin_size [list $pin_width $pin_length]
      }
    }
    set along [expr {$along + $step}]
  }
}

# packets on the notch's inner vertical edge
# These pins stand back from the edge by two M4 pitches, because the router takes the
# notch for wide metal, which needs 0.072 um of spacing, and flags a pin that touches it.
set notch_inset 0.096
spread_pins [ports_matching {pkt_*}] east [expr {$half_width - $notch_inset}] \
  [expr {$half_height + $edge_clearance}] [expr {$height - $edge_clearance}]

# pixels, status and the core clock and reset on the south edge, below the lanes
spread_pins [ports_matching {pix_* core_clk core_rst_n status_*}] south 0 \
  [expr {0.3 * $width}] [expr {0.7 * $width}]

# AXI, the fabric clock and reset on the west edge of the south band, beside the refill unit
spread_pins [ports_matching {axi_* fabric_clk fabric_rst_n}] west 0 \
  $edge_clearance [expr {$half_height - $edge_clearance}]

# scan on the west edge of the arm
spread_pins [ports_matching {scan_*}] west 0 \
  [expr {$half_height + $edge_clearance}] [expr {$height - $edge_clearance}]
