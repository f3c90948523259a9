set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set sdc $::env(SDC)
set mode [file rootname [file tail $sdc]]
set commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
set units {
  gather {u_gather.*}
  reduction {u_reduce.*}
  error {u_error.*}
  {error load} {g_lane[*].u_lane.g_error_set*}
}

# exceptions that name a unit in the text
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command in $commands && [regexp -nocase {gather|reduce|error} $line]} {
    fail "$mode: $command names a unit of the error loop: [string trim $line]"
  }
}

# design at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design ceq_top

# The exception commands only record their arguments, so that every path that
# an exception could match is still there to be found.
set exceptions {}
foreach command $commands {
  proc $command {args} [format {
    set frame [info frame -1]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : "?"}]
    lappend ::exceptions [list %s $line $args]
  } $command]
}
source $sdc

# unit registers, their outputs and their data inputs
set clocks {}
foreach {unit pattern} $units {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    fail "$mode: no register of the $unit ($pattern) in the netlist"
    continue
  }
  dict set members $unit [lmap cell $cells { get_full_name $cell }]
  dict set starts $unit [get_pins -of_objects $cells -filter {direction == output}]
  dict set ends $unit [get_pins -of_objects $cells -filter {direction == input && is_clock == 0}]
  foreach pin [get_pins -of_objects $cells -filter {is_clock == 1}] {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
}
set clocks [dict keys $clocks]
if {[llength $clocks] == 0} {
  fail "$mode: no clock reaches the units"
}

proc source_line {number} {
  set stream [open $::sdc]
  set lines [lrange [split [read $stream] \n] [expr {$number - 1}] end]
  close $stream
  set text ""
  foreach line $lines {
    append text [string trimright $line "\\"]
    if {![string match {*\\} $line]} break
  }
  string trim $text
}

proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return "$end from $start"
}

# first path that the arguments find, or an empty string
proc first_path {arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay min_max -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  describe [lindex $paths 0]
}

# pins of the objects that set_disable_timing names
proc disabled_pins {objects} {
  set pins {}
  foreach object [concat {*}$objects] {
    if {![regexp {_p_(\w+)$} $object -> kind]} {
      foreach {kind command} {Pin get_pins Instance get_cells LibertyCell get_lib_cells Port get_ports} {
        if {![catch {$command -quiet $object} found] && $found ne ""} break
      }
      set object $found
    }
    switch $kind {
      Pin {
        lappend pins {*}$object
      }
      Instance {
        lappend pins {*}[get_pins -of_objects $object]
      }
      LibertyCell {
        foreach lib_cell $object {
          set instances [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]
          if {$instances ne ""} {
            lappend pins {*}[get_pins -of_objects $instances]
          }
        }
      }
      Port {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]
      }
      default {
        error "cannot resolve $object"
      }
    }
  }
  return $pins
}

foreach exception $exceptions {
  lassign $exception command line arguments
  set where "$mode line $line: [source_line $line]"
  puts "exception $where"

  if {$command eq "set_clock_groups"} {
    foreach {-> group} [regexp -all -inline -- {-group\s+(\S+|\{[^\}]*\})} $arguments] {
      foreach clock [get_clocks -quiet [concat {*}$group]] {
        if {[get_name $clock] in $clocks} {
          fail "$where: a clock group holds [get_name $clock], the clock of the error loop"
        }
      }
    }
    continue
  }

  if {$command eq "set_disable_timing"} {
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if {$argument in {-from -to}} {
        incr index
      } elseif {![string match -* $argument]} {
        lappend objects $argument
      }
    }
    if {[catch {disabled_pins $objects} pins]} {
      fail "$where: $pins"
      continue
    }
    set names [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]
    dict for {unit cells} $members {
      foreach name $names {
        if {$name in $cells} {
          fail "$where: disables an arc of the $unit ($name)"
          break
        }
      }
      if {[llength $pins] == 0} continue
      set found [first_path [list -through $pins -through [dict get $ends $unit]]]
      if {$found eq ""} {
        set found [first_path [list -through [dict get $starts $unit] -through $pins]]
      }
      if {$found ne ""} {
        fail "$where: disables an arc on a path of the $unit, to $found"
      }
    }
    continue
  }

  # path exceptions: the same -from, -through and -to, with a unit's registers
  # as the first or the last point of the path
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -glob -- $argument {
      -rise_from - -fall_from - -from {
        lappend from $argument [lindex $arguments [incr index]]
      }
      -rise_to - -fall_to - -to {
        lappend to $argument [lindex $arguments [incr index]]
      }
      -rise_through - -fall_through - -through {
        lappend throughs $argument [lindex $arguments [incr index]]
      }
      -comment {
        incr index
      }
    }
  }
  dict for {unit cells} $members {
    if {[catch {
      set found [first_path [list {*}$from {*}$throughs -through [dict get $ends $unit] {*}$to]]
      if {$found eq ""} {
        set found [first_path [list {*}$from -through [dict get $starts $unit] {*}$throughs {*}$to]]
      }
    } message]} {
      fail "$where: cannot trace it: $message"
      continue
    }
    if {$found ne ""} {
      fail "$where: matches paths of the $unit, such as to $found"
    }
  }
}

puts "$mode: [llength $exceptions] timing exceptions, units clocked by [join $clocks {, }]"
if {$failures > 0} {
  puts "check-exceptions: FAIL $mode, $failures findings"
  exit 1
}
puts "check-exceptions: $mode passes, no exception reaches the gather, reduction, error unit or the lanes' error registers"
