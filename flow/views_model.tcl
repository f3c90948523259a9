set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
set tolerance 0.010
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ports of the routed netlist
set stream [open $::env(NETLIST)]
set header ""
while {[gets $stream line] >= 0 && ![regexp {^\s*(wire|assign)\s} $line]} {
  append header $line \n
}
close $stream
set declarations {}
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
  lappend declarations [list $direction $range $name]
  if {$range eq ""} {
    dict set ports $name $direction
    continue
  }
  regexp {\[(\d+):(\d+)\]} $range -> high low
  for {set bit $low} {$bit <= $high} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {[dict size $ports] == 0} {
  error "$::env(NETLIST) declares no ports"
}

# The macro comes from the abstract and its timing from the model of this
# corner alone. The cells' library only gives the input driver.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(LIBERTY)

# the model's pins against the netlist and the abstract
set models [get_lib_cells */ceq_top]
if {[llength $models] != 1} {
  error "[llength $models] cells ceq_top in $::env(LIBERTY)"
}
set library [get_name [get_property $models library]]
if {$library ne "ceq_top_$cells"} {
  fail "the model's library is $library, not ceq_top_$cells"
}
set pins {}
foreach pin [get_lib_pins -of_objects $models] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  dict set pins $name 1
  if {![dict exists $ports $name]} {
    fail "model pin $name is not a port of the netlist"
    continue
  }
  if {[get_property $pin direction] ne [dict get $ports $name]} {
    fail "model pin $name is [get_property $pin direction], the port is [dict get $ports $name]"
  }
  set clock [expr {[get_property $pin is_clock] ? "clock" : "data"}]
  if {$clock ne [expr {$name in {clk axi_clk} ? "clock" : "data"}]} {
    fail "model pin $name is a $clock pin"
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the model"
  }
}
set master [[ord::get_db] findMaster ceq_top]
if {$master eq "NULL"} {
  error "$::env(LEF) holds no macro ceq_top"
}
set abstract {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract [$mterm getName]
  }
}
if {[lsort $abstract] ne [lsort [dict keys $pins]]} {
  fail "the model's pins differ from the abstract's"
}
set clocks {}
foreach pin [get_lib_pins -of_objects $models] {
  if {[get_property $pin is_clock]} {
    lappend clocks [get_name $pin]
  }
}
puts "model $library: [dict size $pins] pins, clock pins [join $clocks {, }]"

# a wrapper with the block as one macro
set wrapper $::env(WORK)/wrapper_$::env(CORNER).v
set stream [open $wrapper w]
puts $stream "module ceq_top_wrapper ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $stream "  $direction $range$name;"
}
puts $stream "  ceq_top u_block ([join [lmap declaration $declarations {
  format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]
}] {, }]);"
puts $stream endmodule
close $stream
read_verilog $wrapper
link_design ceq_top_wrapper

# the paths between the two clocks stay inside the block
foreach {from to} {clk axi_clk axi_clk clk} {
  set arcs [get_timing_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]]
  if {[llength $arcs] > 0} {
    fail "the model has [llength $arcs] arcs from $from to $to"
  }
  puts "model arcs from $from to $to: [llength $arcs]"
}

# boundary slacks of the flat block
set references {}
set flat {}
set flat_clocks {}
set flat_periods {}
set stream [open $::env(FLAT)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
    port { dict set flat [lindex $line 1] [lrange $line 3 end] }
    clock { dict set flat_clocks [lindex $line 1] 1 }
    minimum_period { dict set flat_periods [lindex $line 1] [lindex $line 2] }
  }
}
close $stream
foreach name [dict keys $ports] {
  if {![dict exists $flat $name] && ![dict exists $flat_clocks $name]} {
    fail "port $name is missing from $::env(FLAT)"
  }
}
foreach label {ideal driven} {
  if {![dict exists $references $label]} {
    error "$::env(FLAT) has no $label reference arrivals"
  }
}

# The reference pins lie inside the block, so each port delay is moved by the
# clock arrival at its reference pin, late for input -max and output -min as
# the flat analysis takes it.
proc port_delay {line label} {
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> kind value head path_delay middle pin tail]} {
    error "cannot read the port delay: $line"
  }
  lassign [dict get $::references $label $pin] early late
  if {$kind eq "input"} {
    set value [expr {$value + ($path_delay eq "max" ? $late : $early)}]
  } else {
    set value [expr {$value - ($path_delay eq "max" ? $early : $late)}]
  }
  return "set_${kind}_delay [format %.6f $value] $head -$path_delay $middle$tail"
}
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set ideal [open $::env(WORK)/model_$::env(CORNER)_ideal.sdc w]
set driven [open $::env(WORK)/model_$::env(CORNER)_driven.sdc w]
foreach line $lines {
  if {[string match current_design* $line]} continue
  if {[string match set_driving_cell* $line]} {
    puts $driven $line
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    puts $ideal [port_delay $line ideal]
    puts $driven [port_delay $line driven]
  } else {
    puts $ideal $line
  }
}
close $ideal
close $driven

proc worst_path {port path_delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc port_slacks {} {
  set slacks {}
  foreach name [dict keys $::flat] {
    set port [get_ports $name]
    foreach path_delay {max min} {
      set end [worst_path $port $path_delay]
      dict lappend slacks $name [expr {$end eq "" ? "untimed" : [get_property $end slack]}]
    }
  }
  return $slacks
}

read_sdc $::env(WORK)/model_$::env(CORNER)_ideal.sdc
set ideal_slacks [port_slacks]
set arrivals {}
foreach name [dict keys $flat] {
  if {[dict get $ports $name] ne "output"} continue
  foreach path_delay {max min} {
    set end [worst_path [get_ports $name] $path_delay]
    if {$end ne ""} {
      dict lappend arrivals $name [expr {[$end data_arrival_time] * 1e9}]
    }
  }
}
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(WORK)/model_$::env(CORNER)_driven.sdc
set driven_slacks [port_slacks]

# Setup and hold of every port, the model against the flat block, without and
# with the input drivers. The model puts each input's wire into its pin
# capacitance, which holds with a driver because every port's first cell stands
# at its pin. The flat sign-off pass has reconvergence credit that no model can
# carry, so that pass is reported.
set output [open $::env(OUTPUT) w]
puts $output "# port direction, then flat and model setup, flat and model hold of the passes ideal, driven and signoff"
set worst {}
set over {}
foreach name [dict keys $flat] {
  set direction [dict get $ports $name]
  lassign [dict get $flat $name] flat_setup flat_hold driven_setup driven_hold signoff_setup signoff_hold
  set passes [dict create \
    ideal [list $flat_setup $flat_hold [dict get $ideal_slacks $name]] \
    driven [list $driven_setup $driven_hold [dict get $driven_slacks $name]] \
    signoff [list $signoff_setup $signoff_hold [dict get $driven_slacks $name]]]
  set row [list port $name $direction]
  dict for {pass slacks} $passes {
    lassign $slacks reference_setup reference_hold model
    lappend row $reference_setup [lindex $model 0] $reference_hold [lindex $model 1]
  }
  puts $output $row
  dict for {pass slacks} $passes {
    lassign $slacks reference_setup reference_hold model
    foreach check {setup hold} reference [list $reference_setup $reference_hold] slack $model {
      set key "$direction $check"
      if {$reference eq "untimed" && $slack eq "untimed"} continue
      if {$reference eq "untimed" || $slack eq "untimed"} {
        if {$pass ne "signoff"} {
          fail "$check at $name is timed in one of the model and the flat block only"
        }
        continue
      }
      set difference [expr {$slack - $reference}]
      if {![dict exists $worst $pass $key] || abs($difference) > abs([lindex [dict get $worst $pass $key] 0])} {
        dict set worst $pass $key [list $difference $name]
      }
      if {abs($difference) > $tolerance} {
        dict lappend over "$pass $key" $name
        if {$pass ne "signoff"} {
          fail [format "%s at %s, %s: model %.4f, flat %.4f ns" $check $name $pass $slack $reference]
        }
      }
    }
  }
}
dict for {name values} $arrivals {
  puts $output [list arrival $name {*}$values]
}
close $output
foreach pass {ideal driven signoff} {
  foreach key {{input setup} {input hold} {output setup} {output hold}} {
    if {![dict exists $worst $pass $key]} {
      fail "no port has $key slack in the $pass pass"
    }
  }
}

puts "model minus flat, ns: worst difference and port, ports over $tolerance ns"
foreach pass {ideal driven signoff} {
  if {![dict exists $worst $pass]} continue
  foreach key [lsort [dict keys [dict get $worst $pass]]] {
    lassign [dict get $worst $pass $key] difference name
    set count [expr {[dict exists $over "$pass $key"] ? [llength [dict get $over "$pass $key"]] : 0}]
    puts [format "  %-8s %-13s %+.4f  %-20s %d" $pass $key $difference $name $count]
  }
}

# minimum period of each clock pin, read from the model's text
set stream [open $::env(LIBERTY)]
set text [read $stream]
close $stream
set periods {}
foreach clock {clk axi_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set ends [lsearch -all -inline -not [lmap group {pin( bus(} { string first $group $text [expr {$start + 1}] }] -1]
  set group [string range $text $start [expr {[llength $ends] ? [tcl::mathfunc::min {*}$ends] : "end"}]]
  if {$start < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $group -> period]} {
    fail "the model gives no minimum period for $clock"
    continue
  }
  dict set periods $clock $period
  if {![dict exists $flat_periods $clock]} {
    fail "$::env(FLAT) gives no minimum period for $clock"
  } elseif {abs($period - [dict get $flat_periods $clock]) > $tolerance} {
    fail [format "minimum period of %s: model %.4f, flat %.4f ns" $clock $period [dict get $flat_periods $clock]]
  }
  puts [format "minimum period of %s: model %.4f, flat %.4f ns" $clock $period \
    [expr {[dict exists $flat_periods $clock] ? [dict get $flat_periods $clock] : "nan"}]]
}
set output [open $::env(OUTPUT) a]
dict for {clock period} $periods {
  puts $output [list minimum_period $clock $period]
}
close $output

# the fast model against the slow one
if {[info exists ::env(SLOWER)]} {
  set slower {}
  set slower_periods {}
  set stream [open $::env(SLOWER)]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      arrival { dict set slower [lindex $line 1] [lrange $line 2 end] }
      minimum_period { dict set slower_periods [lindex $line 1] [lindex $line 2] }
    }
  }
  close $stream
  if {[dict size $slower] == 0 || [lsort [dict keys $slower]] ne [lsort [dict keys $arrivals]]} {
    fail "the outputs timed in $::env(SLOWER) differ from these"
  }
  set margin ""
  dict for {name values} $arrivals {
    if {![dict exists $slower $name]} continue
    foreach value $values slow [dict get $slower $name] path_delay {max min} {
      if {$value >= $slow} {
        fail [format "clock to %s (%s): %.4f ns, not below %.4f ns of the slower model" $name $path_delay $value $slow]
      }
      if {$margin eq "" || $slow - $value < $margin} {
        set margin [expr {$slow - $value}]
      }
    }
  }
  if {$margin ne ""} {
    puts [format "clock to output: at least %.4f ns below the slower model" $margin]
  }
  dict for {clock period} $periods {
    if {![dict exists $slower_periods $clock] || $period >= [dict get $slower_periods $clock]} {
      fail "minimum period of $clock is not below the slower model's"
    }
  }
}

if {$failures > 0} {
  error "model read-back at $::env(CORNER): $failures failures"
}
puts "model read-back at $::env(CORNER): passed"
