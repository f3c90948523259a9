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

# The layout is timed on OpenROAD's extraction of its DEF with the kit's rules,
# which equals sign-off's net by net. The router's own extraction read the slew
# of long wires up to a third lower than sign-off. As in sign-off, the nominal
# capacitance is taken 12% up at the slow corner and 12% down at the fast one.
proc extract {name} {
  set def $::reports/$name.def
  set spef $::reports/$name.spef
  write_def $def
  exec env DEF=$def SPEF=$spef openroad -no_splash -threads [ord::thread_count] -exit $::root/flow/extract.tcl \
    >& $::reports/${name}_extract.log
  file delete $def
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
  file delete $spef

  # Drivers without a load, such as unread inputs and open memory outputs, have
  # no wire and so no parasitics. Every other driver must have them.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set lines [split [string trim $annotation] \n]
  if {![regexp {^Found ([0-9]+) unannotated drivers} [lindex $lines 0] -> count] ||
      ![regexp {^Found 0 partially unannotated drivers} [lindex $lines end]]} {
    error "unread annotation report of $name: $annotation"
  }
  set missing {}
  foreach line [lrange $lines 1 end-1] {
    set driver [string trim $line]
    if {$driver eq ""} continue
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
      set object [get_ports $driver]
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend missing $driver
    }
  }
  if {[llength $missing] > 0} {
    error "parasitics of $name miss [llength $missing] loaded nets, such as [lindex $missing 0]"
  }
  puts "$name: parasitics of every loaded net, $count drivers without a load"
}

proc worst_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {$paths eq ""} {
    error "no $delay path is timed in scene $scene"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc negative_total {scene delay} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc slew_violators {file} {
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  lsort -unique $pins
}

proc violators {file} {
  llength [slew_violators $file]
}

# Sign-off also holds the nets that case analysis keeps constant, such as the
# scan_en tree, to the slew, capacitance and fanout limits, where the router
# leaves them out. So the case analysis is lifted while the limits are counted
# or repaired.
proc scan_enable_free {free} {
  foreach mode {func shift} value {0 1} {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
  }
}

# setup at the slow corner and hold at both corners in both modes, since the
# memories' hold times make the slow corner bind too, and the slew, capacitance
# and fanout limits everywhere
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
    set setup_total [negative_total ${mode}_slow max]
    set hold_total [negative_total ${mode}_fast min]
    puts [format "%s: %s setup TNS %.3f ns (slow), hold TNS %.3f ns (fast)" $stage $mode $setup_total $hold_total]
  }
  scan_enable_free 1
  set electrical 0
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    set file $::reports/${stage}_$kind.rpt
    report_check_types $option -violators -scenes $::scenes > $file
    set count [violators $file]
    puts "$stage: $count $kind violations"
    dict set result $kind $count
    incr electrical $count
  }
  scan_enable_free 0
  dict set result electrical $electrical
  report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::reports/${stage}_hold.rpt
  dict set result setup_worst [expr {min([dict get $result setup func slow], [dict get $result setup shift slow])}]
  dict set result hold_worst [tcl::mathfunc::min {*}[lmap scene $::scenes { dict get $result hold {*}[split $scene _] }]]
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
set block [ord::get_db_block]

# Spare cells are kept for a later change in the metal layers alone, so no
# repair may move, resize or connect them. Their flops and clock gates carry no
# dont_touch of their own, since the tree builder stops at such a register. The
# router still buffers in front of an input of a dont_touch cell, so the nets
# into the spares are held too, and a violation on one of them stays.
set spares {}
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict set spares [$inst getName] [$inst isDoNotTouch]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $spare_nets [$net getName]]} {
      dict set spare_nets [$net getName] [$net isDoNotTouch]
    }
    $net setDoNotTouch 1
  }
}
set spare_states [dict filter [cell_states] script {name state} {dict exists $spares $name}]
puts "eco: [dict size $spares] spare cells and the [dict size $spare_nets] nets into them held"

# one scene for each mode and corner, the sign-off constraints read once the
# wires are known, since the port budgets follow the built tree
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}
extract routed
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
set stage routed
set result [figures $stage]

# Each round repairs on the last extraction, with estimates for the nets that it
# changes, so the layout is extracted again after every round that changed it.
set round 0
set changed_rounds 0
set recover_margin $::env(ECO_RECOVER_MARGIN)
while {$round < 3} {
  set repair_setup [expr {[dict get $result setup_worst] < $setup_margin}]
  set repair_hold [expr {[dict get $result hold_worst] < $hold_margin}]
  set electrical [dict get $result electrical]
  if {!$repair_setup && !$repair_hold && $electrical == 0 && $round > 0} break
  incr round

  # repair in an incremental routing session, fillers out of the way
  set original [cell_states]
  remove_fillers
  global_route -start_incremental
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
  source $platform/setRC.tcl

  # Where setup is met as routed, the recovery comes first, judged on the
  # extraction alone. On the derivative's layout of release 2.3 it was undone
  # in full when it followed the buffers of the slew repair, whose wires are
  # only estimated, and kept 1.4 % of cell area when it came before them, with
  # the worst slack unchanged.
  set recovered 0
  if {$round == 1 && !$repair_setup} {
    repair_timing -recover_power 100 -setup_margin $recover_margin -verbose
    set recovered 1
  }

  # Each write-data bit reaches the buffers in the delay-line channels over one
  # trunk along the channel mouths, up to 2.6 mm long, which repair does not cut
  # once it is routed. On the layout of release 1.1 repair left bit 49 at 1.03 ns
  # (write_data_buffer_0_49/A, slow corner), so a trunk over 600 um whose channel
  # buffers read above 0.9 ns gets a buffer beside its middle channel buffer.
  if {$electrical > 0} {
    set units [$block getDbUnitsPerMicron]
    set seen {}
    set trunks {}
    foreach inst [$block getInsts] {
      if {![string match write_data_buffer_* [$inst getName]]} continue
      set net [[$inst findITerm A] getNet]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set wire [$net getWire]
      set loads [lsort -integer -index 1 [lmap term [$net getITerms] {
        if {![string match write_data_buffer_* [[$term getInst] getName]]} continue
        list [$term getInst] [lindex [[$term getInst] getLocation] 1]
      }]]
      if {$wire eq "NULL" || [llength $loads] < 2 || [$wire getLength] <= 600 * $units} continue
      set slew [tcl::mathfunc::max {*}[lmap load $loads {
        get_property [get_pins [[lindex $load 0] getName]/A] slew_max
      }]]
      if {$slew > 0.9} {
        dict set trunks [$net getName] [lindex $loads [expr {[llength $loads] / 2}] 0]
      }
    }
    set trunk 0
    dict for {name middle} $trunks {
      lassign [$middle getLocation] x y
      insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($units) + 10}] [expr {$y / double($units)}]] \
        -buffer_name write_data_trunk_${round}_$trunk -net_name write_data_trunk_${round}_$trunk
      incr trunk
    }
    puts "eco: round $round: $trunk write-data trunks buffered"
  }

  # The tree builder estimates its wires as if the delay-line macros were not
  # there, so a tree buffer in a channel is reached round the macros through
  # the channel's mouth. On the derivative's layout with the tap allocator held
  # south-west, such a net of 1.9 mm read 0.32 ns at its load in the channel,
  # over the clock-path limit of 0.3 ns, and repair leaves clock nets alone. So
  # the loads in a channel of a clock net that breaks its slew limit there are
  # driven from a buffer at the channel's mouth, east of the macros.
  if {$electrical > 0} {
    set units [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend banks [list [[$inst getBBox] yMin] [$inst getBBox]]
      }
    }
    set gaps {}
    set banks [lsort -integer -index 0 $banks]
    foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
      set low [lindex $lower 1]
      set high [lindex $upper 1]
      if {[$low yMax] < [$high yMin]} {
        lappend gaps [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      }
    }
    set channel_loads {}
    foreach pin [slew_violators $reports/${stage}_slew.rpt] {
      set object [get_pins -quiet $pin]
      if {$object eq "" || [get_property $object direction] ne "input"} continue
      set net [[sta::sta_to_db_pin $object] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lassign [[[sta::sta_to_db_pin $object] getInst] getLocation] x y
      foreach gap $gaps {
        lassign $gap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set channel_loads [list [$net getName] $gap] $object
        }
      }
    }
    set mouth 0
    dict for {key object} $channel_loads {
      lassign [lindex $key 1] x1 y1 x2 y2
      set loads {}
      set total 0
      foreach load [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend loads $load
          incr total $y
        }
      }
      # the tool makes the names unique, so the new cell is taken as returned
      set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x2 / double($units) + 10}] [expr {$total / [llength $loads] / double($units)}]] \
        -buffer_name clock_mouth_${round}_$mouth -net_name clock_mouth_${round}_$mouth]
      if {[catch {sta::sta_to_db_inst $buffer} inst]} {
        set inst $buffer
      }
      [[$inst findITerm X] getNet] setSigType CLOCK
      puts "eco: round $round: [$inst getName] drives [llength $loads] clock loads in the channel at y [expr {[lindex [$inst getLocation] 1] / double($units)}] um"
      incr mouth
    }
    puts "eco: round $round: $mouth clock nets into delay-line channels buffered at the mouth"
  }

  # The wires are extracted here, so a tenth of the slew limit is kept in hand,
  # not the flow's 40%, which made this stage buffer every net over 0.6 ns and
  # cost the hold of the buffered paths.
  if {$electrical > 0} {
    scan_enable_free 1
    repair_design -slew_margin 10 -cap_margin 20
    scan_enable_free 0
  }

  # Setup is repaired by sizing and buffering alone, and the clock tree, whose
  # latencies the port budgets follow, is left as it is.
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,sizedown,buffer -skip_last_gasp -verbose
  }

  # The first round gives back the slack above the recovery margin, by sizing
  # cells down, since the global routes read setup worse than this extraction
  # and repair there sized cells up for it. Where setup needs repair, the
  # recovery follows it.
  if {$round == 1 && !$recovered} {
    repair_timing -recover_power 100 -setup_margin $recover_margin -verbose
  }

  # Hold is judged again, since the repairs above can take some of it. The
  # tools' make include can give the hold repair options of the router's own,
  # so that it repairs only the endpoints under the margin.
  set hold_worst [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack $scene min }]]
  if {$hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
  }

  # Only new and resized cells move, since the others are locked through legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} continue
    if {[lrange [dict get $original $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # A round that changed no cell puts the fillers back and ends the repair.
  set changed [cell_states]
  if {$changed eq $original} {
    puts "eco: round $round changed no cell"
    global_route -end_incremental
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    break
  }
  incr changed_rounds

  # The nets touched are all nets of new, removed, resized and moved cells, and
  # at the other cells the old and new net of each pin that was connected anew.
  set added 0
  set resized 0
  set moved 0
  set removed 0
  set touched {}
  dict for {name state} $changed {
    if {![dict exists $original $name]} {
      incr added
      lappend touched {*}[lindex $state 3]
      continue
    }
    set old [dict get $original $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      incr resized
    } elseif {[lrange $state 1 2] ne [lrange $old 1 2]} {
      incr moved
    }
    if {[lrange $state 0 2] ne [lrange $old 0 2]} {
      lappend touched {*}[lindex $state 3] {*}[lindex $old 3]
    } else {
      foreach net [lindex $state 3] previous [lindex $old 3] {
        if {$net ne $previous} {
          lappend touched $net $previous
        }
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
  puts "eco: round $round: $added cells added, $resized resized, $moved moved, $removed removed, [llength $touched] nets to route again"

  # the touched nets lose their wires and are routed again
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
  set antenna_round 0
  while {$antennas > 0 && $antenna_round < 3} {
    repair_antennas
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    incr antenna_round
  }
  puts "eco: round $round: $antennas antenna violations after $antenna_round repairs"
  if {$antennas > 0} {
    fail "$antennas antenna violations"
  }

  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement

  # router's own rule check
  if {![file exists $reports/eco_drc.rpt]} {
    fail "no rule report of the router"
  } else {
    set stream [open $reports/eco_drc.rpt]
    set violations [llength [lsearch -all [split [read $stream] \n] "*violation type:*"]]
    close $stream
    puts "eco: round $round: $violations router DRC violations"
    if {$violations > 0} {
      fail "$violations rule violations left by the router"
    }
  }
  if {![design_is_routed -verbose]} {
    fail "the design has unrouted nets"
  }

  extract round$round
  set stage round$round
  set result [figures $stage]
}

# Where no round changed a cell, the routed database goes on as it is.
if {$changed_rounds == 0} {
  if {$round == 0} {
    puts [format "eco: nothing to repair (setup %.3f ns against a margin of %.3f, hold %.3f ns against %.3f, no slew, capacitance or fanout violation), routed database passed on unchanged" \
      [dict get $result setup_worst] $setup_margin [dict get $result hold_worst] $hold_margin]
  } else {
    puts "eco: repair found nothing to change, routed database passed on unchanged"
  }
  # cp, since file copy keeps the old time stamp and make would run the stage again
  exec cp $::env(ODB) $::env(OUTPUT)
  exec cp $::env(ROUTER_DRC) $reports/eco_drc.rpt
}

# timing on the last extraction, as sign-off judges it
foreach mode {func shift} {
  if {[dict get $result setup $mode slow] < 0} {
    fail [format "%s setup slack %.3f ns at the slow corner" $mode [dict get $result setup $mode slow]]
  }
  foreach corner {slow fast} {
    if {[dict get $result hold $mode $corner] < 0} {
      fail [format "%s hold slack %.3f ns at the %s corner" $mode [dict get $result hold $mode $corner] $corner]
    }
  }
}
foreach kind {slew capacitance fanout} {
  if {[dict get $result $kind] > 0} {
    fail "[dict get $result $kind] $kind violations"
  }
}
if {[dict get $result setup_worst] < $setup_margin || [dict get $result hold_worst] < $hold_margin} {
  puts [format "eco: margins not reached (setup %.3f ns against %.3f, hold %.3f ns against %.3f)" \
    [dict get $result setup_worst] $setup_margin [dict get $result hold_worst] $hold_margin]
}

# every spare cell as it came
set spare_now [dict filter [cell_states] script {name state} {string match spare_* $name}]
dict for {name state} $spare_states {
  if {![dict exists $spare_now $name]} {
    fail "spare cell $name was removed"
  } elseif {[dict get $spare_now $name] ne $state} {
    fail "spare cell $name changed from {$state} to {[dict get $spare_now $name]}"
  }
}
foreach name [dict keys $spare_now] {
  if {![dict exists $spare_states $name]} {
    fail "spare cell $name was added"
  }
}

if {$changed_rounds > 0} {
  dict for {name flag} $spares {
    [$block findInst $name] setDoNotTouch $flag
  }
  dict for {name flag} $spare_nets {
    [$block findNet $name] setDoNotTouch $flag
  }
  write_db $::env(OUTPUT)
}
if {$failures > 0} {
  puts "eco: $failures failures"
  exit 1
}
puts "eco: passed"
