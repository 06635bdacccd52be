# Mythen-GDC design loading

set platform $::env(PLATFORM_DIR)
set vt_tags {RVT R LVT L SLVT SL}

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {vt tag} $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# libraries of each corner, macros last
# Placement times the slow corner alone. The later stages set corners to {slow fast} before
# loading, and the macros' one typical view then serves both corners.
if {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS fast FF}
set layout_vt $::env(SYNTH_VT)
if {$::env(REPAIR_SLVT)} {
  lappend layout_vt SLVT
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $layout_vt {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] 0]
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
}

# bar the same cells as synthesis, so that repair adds no flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# keep SLVT cells for the last setup repair
if {$::env(REPAIR_SLVT)} {
  set_dont_use {*_ASAP7_75t_SL}
}

# design
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# constraints as the flow times them, or one mode's own as sign-off reads them
if {[info exists mode_sdc]} {
  read_sdc $mode_sdc
} else {
  source flow/flow_constraints.tcl
}

# parasitics estimate
# The platform gives M8 and M9 no resistance, which stops any drop analysis, so take the
# extraction rules' values for them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform/rcx_patterns.rules
