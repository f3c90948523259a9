set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set reports $::env(REPORTS_DIR)
set scenes {func_slow func_fast shift_slow shift_fast}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} memories {slow_1p08V_125C fast_1p32V_m55C} {
  dict set libraries $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    dict lappend libraries $corner $sram/${macro}_$memories.lib
  }
  foreach file [dict get $libraries $corner] {
    read_liberty $file
  }
}
read_db $::env(ODB)

foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}

# OpenROAD's extraction of the DEF with the kit's rules, which equals
# sign-off's, with the nominal capacitance 12% up at the slow corner and 12%
# down at the fast one, as in the post-route stage of the base
set spef $reports/eco.spef
exec env DEF=$::env(DEF) SPEF=$spef openroad -no_splash -threads [ord::thread_count] -exit $root/flow/extract.tcl \
  >& $reports/extract.log
foreach corner {slow fast} scale {1.12 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef.$corner}]} {
    error "no capacitance unit to scale in $spef"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef.$corner
  }
  file delete $spef.$corner
}

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Worst setup and hold of every scene. The change is held to the base's
# margins with nothing pending, so any negative slack fails.
set figures [open $reports/figures.txt w]
foreach scene $scenes {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
    if {$paths eq ""} {
      error "no $delay path is timed in scene $scene"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts $figures [format "%s %s worst slack %.3f ns" $scene $check $worst]
    puts [format "%s %s worst slack %.3f ns" $scene $check $worst]
    if {$worst < 0} {
      fail [format "%s slack %.3f ns in %s" $check $worst $scene]
    }
  }
}

# slew, capacitance and fanout limits, the scan enable tree included
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  set file $reports/${kind}.rpt
  report_check_types $option -violators -scenes $scenes > $file
  set stream [open $file]
  set count [llength [lsort -unique [lmap line [split [read $stream] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    lindex $line 0
  }]]]
  close $stream
  puts $figures "$kind violations $count"
  if {$count > 0} {
    fail "$count $kind violations"
  }
}
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}

# every path through a changed net in function mode: setup at the slow corner,
# hold at both
set_mode func
set paths [open $reports/paths.tsv w]
puts $paths "net\tendpoint\tsetup slow\thold slow\thold fast"
set changes [open $::env(CHANGES)]
foreach line [split [string trim [read $changes]] \n] {
  set name [lindex [split $line \t] 0]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "changed net $name is not in the netlist"
    continue
  }
  if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
  set row [list $name]
  set endpoint ""
  foreach {scene delay} {func_slow max func_slow min func_fast min} {
    set found [find_timing_paths -through $net -path_delay $delay -scenes $scene]
    if {$found eq ""} {
      lappend row -
      continue
    }
    set path [lindex [lsort -real -index 0 [lmap path $found {list [get_property $path slack] $path}]] 0 1]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend row [format %.3f [get_property $path slack]]
  }
  puts $paths [join [linsert $row 1 $endpoint] \t]
}
close $changes
close $paths
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/hold.rpt
close $figures

if {$failures > 0} {
  puts "eco timing: $failures failures"
  exit 1
}
puts "eco timing: passed"
