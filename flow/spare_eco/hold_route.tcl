# Mythen-GDC tie net routing around held wires

# technology, cells, macros and the placed DEF
# This session reads the placed DEF and writes only a DEF. The special flags that it sets
# never reach the stage's database, which takes the tie nets' wiring alone.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(HOLD_ROUTE_DEF)
source flow/layers.tcl
source flow/spare_eco/common.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(NUM_CORES)

# hold every net but the tie nets
# The router takes no special net as a routing job, and treats its wires as fixed metal.
set tie_nets [spare_tie_nets $block]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match "spare_c*_tie_lo" [$net getName]]} continue
  $net setSpecial
  incr held
}
puts "hold_route: $held nets held, [llength $tie_nets] tie nets to route"

# route the tie nets alone
global_route -guide_file $results/tie_nets.guide -congestion_report_file $results/congestion.rpt
detailed_route -output_drc $results/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source flow/markers.tcl
puts "hold_route: [router_markers $results/drc.rpt] router markers"

set unrouted 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    puts "hold_route: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "hold_route: $unrouted tie nets left without wire"
}
write_def $results/routed.def
