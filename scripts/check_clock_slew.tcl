set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc give_up {} {
  puts "check-clock-slew: FAIL $::corner $::mode, $::failures findings"
  exit 1
}

set corner $::env(CORNER)
set mode $::env(MODE)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  fail "corner $corner is none of [dict keys $libraries]"
  give_up
}
lassign [dict get $libraries $corner] cells memories
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$mode.sdc"}]

# inputs present before anything is read
set inputs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_stdcell/lib/$cells.lib \
  $::env(DEF) $::env(SPEF) $sdc]
foreach macro $macros {
  lappend inputs $kit/sg13g2_sram/lef/$macro.lef $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {$failures > 0} {
  give_up
}

# the final layout at one corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
read_def $::env(DEF)

# The constraints of the mode are sourced with set_max_transition noting each
# limit that reaches a clock's network, by clock and edge, before it is applied.
set limits {}
proc set_max_transition {args} {
  set flags {}
  set values {}
  foreach argument $args {
    if {$argument in {-clock_path -data_path -rise -fall}} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  lassign $values slew objects
  if {"-data_path" ni $flags || "-clock_path" in $flags} {
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    set edges [expr {$edges eq "" ? {rise fall} : [string map {- ""} $edges]}]
    foreach object $objects {
      if {[sta::object_type $object] ne "Clock"} continue
      foreach edge $edges {
        set key [list [get_name $object] $edge]
        if {![dict exists $::limits $key] || $slew < [dict get $::limits $key]} {
          dict set ::limits $key $slew
        }
      }
    }
  }
  sta::set_max_transition {*}$args
}
if {[catch {source $sdc} message]} {
  fail "constraints $sdc: $message"
  give_up
}
set_propagated_clock [all_clocks]

# a lower limit can be given to see the check fail
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set given $::env(CLOCK_SLEW_LIMIT)
  if {![string is double -strict $given] || $given <= 0} {
    fail "CLOCK_SLEW_LIMIT '$given' is not a time in ns"
    give_up
  }
  puts "clock-path limit $given ns from CLOCK_SLEW_LIMIT, in place of the constraints'"
  set limits {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      dict set limits [list [get_name $clock] $edge] $given
    }
  }
}

if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics $::env(SPEF): $message"
  give_up
}

# Each clock's network is traced from its port through wires and through the
# cells that pass the clock (buffers, inverters, clock gates), and ends at the
# clock pins of registers and macros.
set tree {}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $limits [list $name $edge]]} {
      fail "$mode: the constraints set no clock-path transition limit on the $edge edges of $name"
    }
  }
  set queue {}
  foreach source [get_property $clock sources] {
    if {[sta::object_type $source] eq "Pin" && [get_property $source is_port]} {
      lappend queue $source
    }
  }
  if {[llength $queue] == 0} {
    fail "$mode: clock $name has no port as its source"
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set full [get_full_name $pin]
    if {[dict exists $tree $full] && $name in [dict get $tree $full clocks]} continue
    set clocks [expr {[dict exists $tree $full] ? [dict get $tree $full clocks] : {}}]
    dict set tree $full [dict create pin $pin clocks [linsert $clocks end $name]]
    foreach vertex [$pin vertices] {
      set arcs [$vertex out_edge_iterator]
      while {[$arcs has_next]} {
        set arc [$arcs next]
        switch -- [$arc role] {
          wire - combinational {
            lappend queue [$arc to_pin]
          }
          "Reg Clk to Q" - "Latch En to Q" {
            dict set sinks $full 1
          }
        }
      }
      $arcs finish
    }
  }
}
if {[dict size $tree] == 0} {
  fail "$mode: no pin is reached from the clock ports"
  give_up
}

# every register and macro clock pin of the layout reached from a clock port
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  fail "$mode: [llength $unreached] register and macro clock pins are not reached from a clock port, such as [lindex $unreached 0]"
}

# every net of the trees annotated in full with extracted parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.} $report]} {
  fail "cannot read the parasitic annotation report: [lindex [split [string trim $report] \n] 0]"
} else {
  set bare 0
  foreach line [split $report \n] {
    set driver [string trim $line]
    if {[dict exists $tree $driver]} {
      incr bare
      if {$bare == 1} {
        fail "$corner: the clock net driven by $driver is not annotated in full by $::env(SPEF)"
      }
    }
  }
  if {$bare > 1} {
    fail "$corner: $bare clock nets are not annotated in full"
  }
}

# slew of every pin against the limit of its clock, on each edge
set names {port ports output "cell outputs" input "cell inputs" register "register clock pins" macro "macro clock pins"}
set counts {}
set worst {}
set over {}
dict for {full entry} $tree {
  set pin [dict get $entry pin]
  if {[get_property $pin is_port]} {
    set kind port
  } elseif {[dict exists $sinks $full]} {
    set kind [expr {[get_property [$pin instance] is_memory] ? "macro" : "register"}]
  } elseif {[get_property $pin direction] eq "output"} {
    set kind output
  } else {
    set kind input
  }
  dict incr counts $kind
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew] || $slew <= 0} {
      fail "$corner $mode: no slew can be read at $full ($edge: '$slew')"
      continue
    }
    foreach clock [dict get $entry clocks] {
      set key [list $clock $edge]
      if {![dict exists $limits $key]} continue
      set limit [dict get $limits $key]
      if {$slew > $limit} {
        lappend over [list $slew $limit $full $edge]
      }
      if {![dict exists $worst $clock $kind] || $slew > [lindex [dict get $worst $clock $kind] 0]} {
        dict set worst $clock $kind [list $slew $limit $full $edge]
      }
    }
  }
}

# worst pin of each kind, by clock
dict for {clock kinds} $worst {
  foreach kind [dict keys $names] {
    if {![dict exists $kinds $kind]} continue
    lassign [dict get $kinds $kind] slew limit full edge
    puts [format "%s %s %-8s %-20s worst %.3f ns (%s) at %s, limit %.3f ns" $corner $mode $clock \
      [dict get $names $kind] $slew $edge $full $limit]
  }
}
puts [format "%s %s: %d pins of the clock trees checked (%s)" $corner $mode [dict size $tree] \
  [join [lmap kind [dict keys $names] { format "%d %s" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] [dict get $names $kind] }] ", "]]

if {[llength $over] > 0} {
  set over [lsort -real -decreasing -index 0 $over]
  foreach violation [lrange $over 0 9] {
    lassign $violation slew limit full edge
    fail [format "%s %s: slew %.3f ns (%s) at %s over the limit of %.3f ns" $corner $mode $slew $edge $full $limit]
  }
  set pins [lsort -unique [lmap violation $over { lindex $violation 2 }]]
  fail "$corner $mode: [llength $pins] pins over the clock-path limit"
}

if {$failures > 0} {
  give_up
}
puts "check-clock-slew: $corner $mode passes"
