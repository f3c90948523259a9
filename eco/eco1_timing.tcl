set ::env(ECO_SIGNOFF_CONSTRAINTS) 1
source [file join [file dirname [info script]] eco1_common.tcl]

# worst slack of each scene, over all paths and over the paths that end at
# or pass through a cell of the change
set stream [open $::env(ADDED_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
set new_cells [get_cells $names]
if {[llength $new_cells] != [llength $names]} {
  fail "[llength $names] cells added, [llength $new_cells] found"
}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1]
      if {$paths eq ""} {
        fail "no $check path is timed in ${mode}_$corner"
        continue
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set changed [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -through [get_pins -of_objects $new_cells] -group_path_count 1]
      set changed_worst [expr {$changed eq "" ? "none" : [format %.3f [tcl::mathfunc::min {*}[lmap path $changed {get_property $path slack}]]]}]
      puts [format "timing: %s %s %s worst slack %.3f ns, through the change %s" $mode $corner $check $worst $changed_worst]
      if {$worst < 0} {
        fail [format "%s %s slack %.3f ns in %s" $mode $check $worst ${mode}_$corner]
      }
    }
  }
}
report_checks -path_delay max -scenes {func_slow shift_slow} -through [get_pins -of_objects $new_cells] -group_path_count 5 \
  -fields {fanout cap slew} -digits 3 > $reports/changed_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -through [get_pins -of_objects $new_cells] -group_path_count 5 \
  -fields {fanout cap slew} -digits 3 > $reports/changed_hold.rpt

# The router leaves out the nets that case analysis holds constant, such as
# the scan_en tree, which sign-off checks too, so case analysis is lifted for
# the electrical limits.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  set file $reports/timing_$kind.rpt
  report_check_types $option -violators -scenes $scenes > $file
  set stream [open $file]
  set count [llength [lsearch -all [split [read $stream] \n] "*(VIOLATED)*"]]
  close $stream
  puts "timing: $count $kind violations"
  if {$count > 0} {
    fail "$count $kind violations"
  }
}

if {$failures > 0} {
  puts "timing: $failures failures"
  exit 1
}
puts "timing: passed"
