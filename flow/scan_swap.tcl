# Mythen-GDC scan flop swap

set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0

# replace each flop by its scan twin under the same name
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} continue
  set twin [[ord::get_db] findMaster SDF${edge}${size}_${suffix}]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# stop on a flop that has no scan twin
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}

# put every clock gate's test input on scan_en
# Synthesis ties the test input of each gate that it infers low, which would stop those
# gates' flops in shift mode. The tie cells go with them, unless they drive other pins.
set tie_nets {}
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable_net} continue
  if {$net ne "NULL"} {
    lappend tie_nets $net
    $test_pin disconnect
  }
  $test_pin connect $scan_enable_net
  incr rewired
}
set removed 0
foreach net [lsort -unique $tie_nets] {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan swap: $rewired clock gates moved to scan_en, $removed tie cells removed"

# stop on a clock gate whose test input is not scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable_net} {
    error "scan swap: clock gate [$inst getName] has its test input off scan_en"
  }
}
