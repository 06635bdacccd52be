# Mythen-GDC hand-off views

# load one corner only, so that its view takes that corner's delays alone
set corners [list $::env(VIEW_CORNER)]
set mode_sdc $::env(VIEW_SDC)
source flow/load.tcl
set out $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

# annotate the routed wires
read_spef $::env(VIEW_SPEF)

# write the timing view of this corner
write_timing_model -library_name mythen_gdc_$corner $out/mythen_gdc_$corner.lib
puts "views: timing view $out/mythen_gdc_$corner.lib"

# write the abstract and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mythen_gdc.lef
  puts "views: abstract $out/mythen_gdc.lef"
}
