# Mythen-GDC shift mode timing

set corners {slow fast}
set ::clock_tree_built 1
set mode_sdc $::env(SHIFT_SDC)
source flow/load.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# time the shift mode on the final wires
foreach corner $corners {
  read_spef -corner $corner $results/mythen_gdc.spef
}
set summary [open $reports/shift.rpt w]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
    foreach {match clock slack} [regexp -all -inline {(core_clk|fabric_clk)\s+(-?[0-9.]+)} $text] {
      puts $summary [format "shift %-6s %-6s %-11s %8.1f ps" $corner $check $clock $slack]
    }
  }
}
close $summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold.rpt
report_clock_skew -digits 1 >> $reports/shift.rpt
