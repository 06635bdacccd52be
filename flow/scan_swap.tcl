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
