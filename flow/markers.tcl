# Mythen-GDC router marker count

# count the markers in a report of the router's checker
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}
