# Mythen-GDC detailed route

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/layers.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# route the global routes in detail, signals no higher than M7
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db $results/route.odb
write_def $results/route.def

# count what the router and the antenna check leave
source flow/markers.tcl
puts "route: [router_markers $reports/drc.rpt] router markers"
puts "route: [check_antennas -report_file $reports/antenna.rpt] antenna violations"
