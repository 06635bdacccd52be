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

# slow corner libraries, macros last
set layout_vt $::env(SYNTH_VT)
if {$::env(REPAIR_SLVT)} {
  lappend layout_vt SLVT
}
foreach vt $layout_vt {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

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

# constraints as the flow times them
source flow/flow_constraints.tcl

# parasitics estimate
# The platform gives M8 and M9 no resistance, which stops any drop analysis, so take the
# extraction rules' values for them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform/rcx_patterns.rules
