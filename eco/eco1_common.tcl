set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set reports $::env(REPORTS_DIR)
set scenes {func_slow func_fast shift_slow shift_fast}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc worst_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {$paths eq ""} {
    error "no $delay path is timed in scene $scene"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc violators {file} {
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  llength [lsort -unique $pins]
}

# worst setup and hold slack in both modes, and the electrical limits
proc figures {stage} {
  set result {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set setup [worst_slack ${mode}_$corner max]
      set hold [worst_slack ${mode}_$corner min]
      puts [format "%s: %s %s setup worst slack %.3f ns, hold worst slack %.3f ns" $stage $mode $corner $setup $hold]
      dict set result setup $mode $corner $setup
      dict set result hold $mode $corner $hold
    }
  }
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    set file $::reports/${stage}_$kind.rpt
    report_check_types $option -violators -scenes $::scenes > $file
    set count [violators $file]
    puts "$stage: $count $kind violations"
    dict set result $kind $count
  }
  report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::reports/${stage}_hold.rpt
  return $result
}

# every cell but the fillers, with its master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        lappend nets {}
      } else {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# libraries of both corners, memories included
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
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}
# As in the layout flow, scan_en is timed like any other input in the
# functional mode, since the router neither checks nor repairs the slew of a
# net that case analysis holds constant. The timing step reads the
# constraints as sign-off does.
if {![info exists ::env(ECO_SIGNOFF_CONSTRAINTS)]} {
  set ::env(SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The layout on an extraction from its DEF with the kit's rules, which equals
# sign-off's own, net by net. The rules are nominal, and sign-off takes their
# capacitance 12% up at the slow corner and 12% down at the fast one.
foreach corner {slow fast} scale {1.12 0.88} {
  set spef $reports/parasitics_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(SPEF) > $spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef}]} {
    error "no capacitance unit to scale in $::env(SPEF)"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
  file delete $spef
}
# What changed since the state that cell_states took: every cell added,
# resized, moved or removed, and the nets whose pins changed lose their wires
# and are routed again, with antenna repair, fillers and the router's checks.
# No cell of the start layout (held) may move or change size.
proc route_changes {original held stage} {
  global block reports units
  set changed [cell_states]
  set added 0
  set resized 0
  set moved 0
  set removed 0
  set touched {}
  set added_names {}
  dict for {name state} $changed {
    if {![dict exists $original $name]} {
      incr added
      lappend added_names $name
      lappend touched {*}[lindex $state 3]
      continue
    }
    set old [dict get $original $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      incr resized
      if {[dict exists $held $name]} {
        fail "start cell $name changed from [lindex $old 0] to [lindex $state 0]"
      }
    } elseif {[lrange $state 1 2] ne [lrange $old 1 2]} {
      incr moved
      if {[dict exists $held $name]} {
        fail "start cell $name moved"
      }
    }
    foreach net [lindex $state 3] previous [lindex $old 3] {
      if {$net ne $previous} {
        lappend touched $net $previous
      }
    }
  }
  dict for {name state} $original {
    if {![dict exists $changed $name]} {
      incr removed
      lappend touched {*}[lindex $state 3]
    }
  }
  set touched [lsearch -all -inline -not -exact [lsort -unique $touched] {}]
  puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [llength $touched] nets to route again"
  set stream [open $reports/${stage}_added_cells.txt w]
  puts $stream [join [lsort $added_names] \n]
  close $stream
  set stream [open $reports/${stage}_changes.txt w]
  puts $stream "cells_added $added\ncells_removed $removed\ncells_resized $resized\ncells_moved $moved\nnets_rerouted [llength $touched]"
  close $stream

  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_options [list -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_options

  # Rerouted nets can break the antenna rules again, so each repair is followed by
  # another detailed route.
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  set round 0
  while {$antennas > 0 && $round < 3} {
    repair_antennas
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    incr round
  }
  if {$antennas > 0} {
    fail "$antennas antenna violations"
  }

  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement

  set stream [open $reports/eco_drc.rpt]
  set violations [llength [lsearch -all [split [read $stream] \n] "*violation type:*"]]
  close $stream
  puts "eco: $violations router DRC violations"
  if {$violations > 0} {
    fail "$violations rule violations left by the router"
  }
  if {![design_is_routed -verbose]} {
    fail "the design has unrouted nets"
  }
}
