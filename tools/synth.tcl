# Mythen-GDC synthesis

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : {RVT LVT}}]
file mkdir $out

# read the SS libraries, macros last
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# bar cells without a scan twin and the weakest sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# keep every register of the RTL, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# gate the clocks of enabled register groups
set_clock_gating -cells ICGx1_ASAP7_75t_R

# keep the units apart by name only, so that cells can be counted by unit
set_keep_hierarchy -all -across
set_thread_count 4
set_reset_inputs {core_rst_n fabric_rst_n}

# the design's defines from design.json (RTL_DEFINES, NAME=VALUE words; the lane count among them)
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top mythen_gdc {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
synthesize -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat -paths $out/mythen_gdc.v
write_register_record -flat $out/registers.tsv
