set report $::env(REPORTS_DIR)/placed_timing.rpt

with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# the latest endpoints by unit, the top-level instance that holds them
set units {}
foreach end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $end endpoint]
  set endpoint [get_full_name $pin]
  set unit ceq_top
  if {[string first . $endpoint] >= 0} {
    set unit [regsub -all {\[[0-9]+\]} [lindex [split $endpoint .] 0] {}]
  }
  set slack [get_property $end slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack $endpoint $pin]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
}

set file [open $report w]
puts $file $summary
puts $file [format "%-20s %8s %10s  %s" unit failing "worst ns" endpoint]
dict for {unit entry} $units {
  lassign $entry count slack endpoint
  puts $file [format "%-20s %8d %10.3f  %s" $unit $count $slack $endpoint]
}
close $file

dict for {unit entry} $units {
  report_checks -path_delay max -to [lindex $entry 3] -fields {fanout cap slew} -digits 3 >> $report
}
