# Mythen-GDC placement reports

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# time the functional mode as sign-off does, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# slack, worst paths and their depth in gates after the launching flop
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format end -group_path_count 1 >> $reports/summary.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt

set depth [open $reports/path_depth.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set stages -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  puts $depth [format "%8.1f ps  %3d stages  %s -> %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $depth

# cells by master class
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} kind
  regsub {x[0-9p]+(DC)?$} $kind {} kind
  dict incr counts $kind
}
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set summary [open $reports/summary.rpt a]
puts $summary [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $total}]]
close $summary
set classes [open $reports/cells.rpt w]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $classes [format "%-12s %6d" $kind $count]
}
close $classes

# route congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
