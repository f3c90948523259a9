set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tolerance 0.010
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc stop_on_failures {} {
  if {$::failures > 0} {
    puts "model insertion check at $::corner: $::failures failures"
    exit 1
  }
}

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 1
}
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set views $::env(VIEWS)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/ceq_top_$corner.lib"}]
set report $::env(REPORT)
foreach file [list $model $report $views/ceq_top.def $views/ceq_top_$corner.spef $views/func.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
stop_on_failures

# clock tree paths of the model
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  return -1
}

proc groups {text header} {
  set found {}
  set start 0
  set pattern "(?:^|\\s)${header}\\s*"
  append pattern {\{}
  while {[regexp -indices -start $start $pattern $text match]} {
    set end [group_end $text [lindex $match 0]]
    if {$end < 0} break
    lappend found [string range $text [lindex $match 0] $end]
    set start [expr {$end + 1}]
  }
  return $found
}

proc numbers {text} {
  set values [split [string map {" " "" \" "" \\ "" \n ""} $text] ,]
  foreach value $values {
    if {![string is double -strict $value]} {
      return {}
    }
  }
  return $values
}

set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library] || $library ne "ceq_top_$cells"} {
  fail "$model is not the model of the $corner corner (library [expr {[info exists library] ? $library : {missing}}])"
}
set templates {}
foreach group [groups $text {lu_table_template\s*\(\s*"?\w+"?\s*\)}] {
  regexp {lu_table_template\s*\(\s*"?([^")\s]+)} $group -> name
  if {[regexp {variable_1\s*:\s*input_net_transition\s*;} $group] && ![regexp {variable_2} $group]
      && [regexp {index_1\s*\(\s*"([^"]*)"} $group -> index]} {
    dict set templates $name [numbers $index]
  }
}
set arcs {}
foreach clock {clk axi_clk} {
  set pin [lindex [groups $text "pin\\s*\\(\\s*\"?${clock}\"?\\s*\\)"] 0]
  if {$pin eq ""} {
    fail "the model has no pin $clock"
    continue
  }
  foreach timing [groups $pin {timing\s*\(\s*\)}] {
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $timing -> kind]} continue
    foreach transition {rise fall} {
      set table [lindex [groups $timing "cell_${transition}\\s*\\(\\s*\\w+\\s*\\)"] 0]
      if {![regexp "cell_${transition}\\s*\\(\\s*(\\w+)\\s*\\)" $table -> template]
          || ![dict exists $templates $template]
          || ![regexp {values\s*\(([^)]*)\)} $table -> values]} {
        fail "$clock $kind\_clock_tree_path: no cell_$transition table over input_net_transition"
        continue
      }
      set index [dict get $templates $template]
      set values [numbers $values]
      if {[llength $index] < 2 || [llength $values] != [llength $index]} {
        fail "$clock $kind\_clock_tree_path cell_$transition: [llength $values] values over [llength $index] slews"
        continue
      }
      dict set arcs $clock $kind $transition [list $index $values]
    }
  }
  foreach kind {min max} {
    foreach transition {rise fall} {
      if {![dict exists $arcs $clock $kind $transition]} {
        fail "$clock has no $kind\_clock_tree_path $transition in the model"
      }
    }
  }
}

proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  if {$slew < [lindex $index 0] || $slew > [lindex $index end]} {
    fail "slew $slew ns lies outside the model's table, [lindex $index 0] to [lindex $index end] ns"
    return ""
  }
  for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
  set low [lindex $index $at]
  set high [lindex $index $at+1]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $at] + $fraction * ([lindex $values $at+1] - [lindex $values $at])}]
}

# figures of the flat insertion report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set reported {}
foreach line $lines {
  if {[regexp {^(\S+)\s+(clk|axi_clk) (flops|memory clock pins)\s+(\d+)\s+min (\S+)\s+mean (\S+)\s+max (\S+) ns$} $line \
      -> line_corner clock sinks count minimum mean maximum]} {
    if {$line_corner ne $corner} {
      fail "$report holds figures of the $line_corner corner"
    }
    dict set reported $clock $sinks [list $count $minimum $maximum]
  }
}
foreach clock {clk axi_clk} {
  if {![dict exists $reported $clock flops]} {
    fail "$report has no line for the $clock flops"
  }
}
stop_on_failures

# the flat block of the views folder
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$memories.lib
}
read_def $views/ceq_top.def
read_spef $views/ceq_top_$corner.spef

# The hand-off constraints are read without the drivers of the clock pins,
# since the model was written with none, and the drivers come back last.
file mkdir $::env(WORK)
set stream [open $views/func.sdc]
set lines [split [read $stream] \n]
close $stream
set ideal [open $::env(WORK)/func_$corner\_ideal.sdc w]
set drivers {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|axi_clk)\}\]$} $line -> clock]} {
    dict set drivers $clock $line
  } else {
    puts $ideal $line
  }
}
close $ideal
foreach clock {clk axi_clk} {
  if {![dict exists $drivers $clock]} {
    fail "$views/func.sdc gives no driving cell for $clock"
  }
}
stop_on_failures
read_sdc $::env(WORK)/func_$corner\_ideal.sdc

# The model holds nominal delays, although the constraints it was written
# from carry the 5% derates, so the derates are taken off here too.
unset_timing_derate

# sinks of each clock, the memories' clock pins among them
set sinks {}
set clocked {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set group [expr {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]] ? "memories" : "flops"}]
    dict update sinks $clock pins {
      dict lappend pins $group $pin
    }
    lappend clocked [get_full_name $pin]
  }
  if {![dict exists $sinks $clock flops]} {
    fail "$clock reaches no flop"
  }
}
set clocked [lsort -unique $clocked]
set unclocked [lmap pin [all_registers -edge_triggered -clock_pins] {
  if {[lsearch -exact -sorted $clocked [get_full_name $pin]] >= 0} continue
  get_full_name $pin
}]
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins are clocked by neither clk nor axi_clk, such as [lindex $unclocked 0]"
}
stop_on_failures

proc spread {pins kind transition} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_${kind}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "[get_full_name $pin] has no $transition arrival"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    return {nan nan}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# sink arrivals less the pin's, which carries the time of the falling edge
proc insertion {clock transition} {
  set port [sta::get_port_pin [get_ports $clock]]
  set all [concat {*}[dict values [dict get $::sinks $clock]]]
  set early [expr {[lindex [spread $all min $transition] 0] - [get_property $port arrival_min_$transition]}]
  set late [expr {[lindex [spread $all max $transition] 1] - [get_property $port arrival_max_$transition]}]
  return [list $early $late]
}

set output [open $::env(OUTPUT) w]
set worst 0.0

# the model's own measure, an ideal edge at the pin at each slew of its tables
puts $output "# ideal edge: corner, clock, transition, kind, slew at the pin, model, flat block, model less flat (ns)"
foreach clock {clk axi_clk} {
  set slews {}
  foreach kind {min max} {
    foreach transition {rise fall} {
      lappend slews {*}[lindex [dict get $arcs $clock $kind $transition] 0]
    }
  }
  set slews [lsort -real -unique $slews]
  foreach slew $slews {
    set_input_transition $slew [get_ports $clock]
    foreach transition {rise fall} {
      foreach kind {min max} flat [insertion $clock $transition] {
        lassign [dict get $arcs $clock $kind $transition] index values
        set at [lsearch -exact -real $index $slew]
        if {$at < 0} continue
        set value [lindex $values $at]
        set difference [expr {$value - $flat}]
        set worst [expr {max($worst, abs($difference))}]
        puts $output [format "ideal %s %-7s %-4s %s %.4f %.5f %.5f %+.5f" $corner $clock $transition $kind $slew $value $flat $difference]
        if {abs($difference) > $tolerance} {
          fail [format "%s %s %s at slew %.4f ns: model %.4f, flat %.4f ns" $clock $kind $transition $slew $value $flat]
        }
      }
    }
  }
}
puts [format "model against the flat block at every slew of its tables: worst difference %.5f ns" $worst]

# The report measures from the input of the constraints' driver, so the
# driver's delay into the pin's net is in it. The chip adds that delay itself
# and reads the model at the slew that the driver gives at the pin.
foreach clock {clk axi_clk} {
  eval [dict get $drivers $clock]
}
puts $output "# hand-off driver: corner, clock, transition, kind, slew at the pin, report, flat block, driver,\
 report less driver, model at the slew, model less (report less driver) (ns)"
foreach clock {clk axi_clk} {
  set port [sta::get_port_pin [get_ports $clock]]
  set slew [get_property $port slew_max_rise]
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    fail "the net of $clock has no load"
    continue
  }
  set driver [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  set driver [expr {$driver - [get_property $port arrival_max_rise]}]
  set driven [insertion $clock rise]

  # the report's figures, memories included
  set counts [dict create flops [llength [dict get $sinks $clock flops]] memories 0]
  if {[dict exists $sinks $clock memories]} {
    dict set counts memories [llength [dict get $sinks $clock memories]]
  }
  set lines [dict create flops [dict get $reported $clock flops]]
  if {[dict get $counts memories] > 0} {
    if {![dict exists $reported $clock "memory clock pins"]} {
      fail "$report has no line for the $clock memory clock pins"
      continue
    }
    dict set lines memories [dict get $reported $clock "memory clock pins"]
  } elseif {[dict exists $reported $clock "memory clock pins"]} {
    fail "$report has memory clock pins on $clock, the views have none"
  }
  set minimum inf
  set maximum -inf
  dict for {group line} $lines {
    lassign $line count low high
    if {$count != [dict get $counts $group]} {
      fail "$report counts $count $clock $group, the views [dict get $counts $group]"
    }
    set minimum [expr {min($minimum, $low)}]
    set maximum [expr {max($maximum, $high)}]
  }
  foreach group [dict keys $lines] {
    lassign [spread [dict get $sinks $clock $group] max rise] low high
    puts [format "%s %-7s %-8s %5d sinks, %.4f to %.4f ns with the driver" $corner $clock $group [dict get $counts $group] $low $high]
  }

  foreach kind {min max} figure [list $minimum $maximum] flat $driven {
    set value [lookup [dict get $arcs $clock $kind rise] $slew]
    if {$value eq ""} continue
    set difference [expr {$value - ($figure - $driver)}]
    set row [format "driven %s %-7s rise %s %.4f %.3f %.4f %.4f %.4f %.4f %+.4f" $corner $clock $kind $slew \
      $figure $flat $driver [expr {$figure - $driver}] $value $difference]
    puts $output $row
    puts $row
    if {abs($difference) > $tolerance} {
      fail [format "%s %s rise: model %.4f at slew %.4f ns, report %.4f less driver %.4f ns" \
        $clock $kind $value $slew $figure $driver]
    }
  }
}
close $output
stop_on_failures
puts "model insertion check at $corner: passed"
