set report $::env(REPORTS_DIR)/timing_by_unit.rpt
set file [open $report w]

# worst slack and total negative slack at each corner
puts $file [format "%-6s %-6s %10s %12s %8s" corner check "worst ns" "total ns" failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $file [format "%-6s %-6s %10.3f %12.3f %8d" $corner $check $worst $total $failing]
  }
}
puts $file ""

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

puts $file [format "%-20s %8s %10s  %s" unit failing "worst ns" endpoint]
dict for {unit entry} $units {
  lassign $entry count slack endpoint
  puts $file [format "%-20s %8d %10.3f  %s" $unit $count $slack $endpoint]
}
close $file

dict for {unit entry} $units {
  report_checks -path_delay max -to [lindex $entry 3] -fields {fanout cap slew} -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
