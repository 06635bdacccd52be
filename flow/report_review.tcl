# Mythen-GDC paths named by the design review

set corners slow
set mode_sdc $::env(FUNC_SDC)
source flow/load.tcl
read_spef $::env(REVIEW_SPEF)
set_propagated_clock [all_clocks]
set out $::env(RESULTS_DIR)
file mkdir $out

# report the C1 issue logic into the bank enable and address registers and the lane state
set c1_ends [get_pins -hierarchical {u_tile_cache.bank_enable*/D u_tile_cache.bank_address*/D u_tile_cache.lane_ahead*/D u_tile_cache.compare_pick*/D u_tile_cache.credits*/D u_tile_cache.queue_count*/D}]
report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1 -to $c1_ends > $out/review_stall.rpt

# report the C3 read from a bank clock pin to the window registers
report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1 \
  -from [get_pins -hierarchical u_tile_cache.g_bank*.u_bank.u_macro/clk] > $out/review_bank_read.rpt

# count the cells by master class
set classes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    regsub {x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} [$master getName] {} class
    regsub {_ASAP7_75t_(R|L|SL)$} $class {} class
  }
  dict incr classes $class
}
set report [open $out/review_cells.rpt w]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $report [format "%-16s %6d" $class $count]
}
close $report
puts "review: reports in $out"
