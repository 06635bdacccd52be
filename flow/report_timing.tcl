# Mythen-GDC timing reports after the clock tree

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# time the functional mode as sign-off does, with scan_en held low
set_case_analysis 0 [get_ports scan_en]

# worst slack of each clock at each corner
set summary [open $reports/summary.rpt w]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
    foreach {match clock slack} [regexp -all -inline {(core_clk|fabric_clk)\s+(-?[0-9.]+)} $text] {
      puts $summary [format "%-6s %-6s %-11s %8.1f ps" $corner $check $clock $slack]
    }
  }
}
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 1 }
  puts $summary [string trim $text]
  with_output_to_variable text { report_tns -$side -digits 1 }
  puts $summary [string trim $text]
}
with_output_to_variable text { report_design_area }
puts $summary [string trim $text]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    incr counted
  }
}
puts $summary "cells $counted, besides macros, taps and fillers"
close $summary

# clock skew, latency and worst paths at each corner
file delete $reports/clock.rpt
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $reports/clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $reports/clock.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/hold_$corner.rpt
}
