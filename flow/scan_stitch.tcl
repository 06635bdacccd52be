# Mythen-GDC scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band 5.4

# follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net [expr {$next eq "" ? "NULL" : $next}]
  }
  return ""
}

# sort the scan flops of each clock domain
set domain_flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $inst [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
}

# order flops along horizontal bands, alternating direction from band to band
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }]
}

# keep a synchronizer's first stage off the end of a chain
proc move_synchronizer_inward {chain} {
  set last [expr {[llength $chain] - 1}]
  if {$last > 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
  }
  return $chain
}

# cut the core flops into chains of even length, and give the fabric flops the last chain
set core_order [serpentine [dict get $domain_flops core_clk] $band]
set core_chains [expr {$chains - 1}]
set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
set chain_lists {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_lists [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chain_lists [serpentine [dict get $domain_flops fabric_clk] $band]

# wire each chain from its scan input through the flops to its scan output
set chain 0
foreach flops $chain_lists {
  set flops [move_synchronizer_inward $flops]
  set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
  set in_port [odb::dbBTerm_create $in_net "scan_in\[$chain\]"]
  $in_port setIoType INPUT
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  set out_port [odb::dbBTerm_create $previous "scan_out\[$chain\]"]
  $out_port setIoType OUTPUT
  puts "scan stitch: chain $chain has [llength $flops] flops"
  incr chain
}
