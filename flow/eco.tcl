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

# Sign-off parasitics, taken as in flow/check_route.tcl, with the rules' wires,
# the LEF's vias and the capacitance scaled by the corner factors of flow/layer_rc.tcl.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -lef_res
  set spef $::reports/$name.spef
  write_spef $spef
  foreach corner {slow fast} scale {1.12 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef.$corner
    }
  }
  file delete $spef $spef.slow $spef.fast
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

# setup at the slow corner and hold at the fast one in both modes, the other
# corner for the record, and the slew, capacitance and fanout limits everywhere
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
set block [ord::get_db_block]

# one scene for each mode and corner, the sign-off constraints read once the
# wires are known, since the port budgets follow the built tree
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}
extract before
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set before [figures before]
set setup_worst [expr {min([dict get $before setup func slow], [dict get $before setup shift slow])}]
set hold_worst [expr {min([dict get $before hold func fast], [dict get $before hold shift fast])}]
set electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set repair_setup [expr {$setup_worst < $setup_margin}]
set repair_hold [expr {$hold_worst < $hold_margin}]

# Each write-data bit reaches the buffers in the delay-line channels over one
# trunk along the channel mouths. Sign-off read up to 1.148 ns at those buffers
# where this stage's extraction kept them under 0.9 ns, so a trunk longer than
# 600 um gets a buffer of its own beside its middle channel buffer.
set units [$block getDbUnitsPerMicron]
set trunks {}
foreach inst [$block getInsts] {
  if {![string match write_data_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {[dict exists $trunks [$net getName]]} continue
  set wire [$net getWire]
  set loads [lsort -integer -index 1 [lmap term [$net getITerms] {
    if {![string match write_data_buffer_* [[$term getInst] getName]]} continue
    list [$term getInst] [lindex [[$term getInst] getLocation] 1]
  }]]
  if {$wire ne "NULL" && [llength $loads] >= 2 && [$wire getLength] > 600 * $units} {
    dict set trunks [$net getName] [lindex $loads [expr {[llength $loads] / 2}] 0]
  }
}
puts "eco: [dict size $trunks] write-data trunks over 600 um"

if {!$repair_setup && !$repair_hold && $electrical == 0 && [dict size $trunks] == 0} {
  puts [format "eco: nothing to repair (setup %.3f ns against a margin of %.3f, hold %.3f ns against %.3f, no slew, capacitance or fanout violation), routed database passed on unchanged" \
    $setup_worst $setup_margin $hold_worst $hold_margin]
  # cp, since file copy keeps the old time stamp and make would run the stage again
  exec cp $::env(ODB) $::env(OUTPUT)
  exec cp $::env(ROUTER_DRC) $reports/eco_drc.rpt
  exit
}

# repair in an incremental routing session, fillers out of the way
set original [cell_states]
remove_fillers
global_route -start_incremental
# the platform's cells kept out of repair, and nominal wire values for the
# estimates of the nets that repair changes
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
source $platform/setRC.tcl

# The wires are extracted here, so a tenth of the slew limit is kept in hand,
# not the flow's 40%, which made this stage buffer every net over 0.6 ns and
# cost the hold of the buffered paths.
set trunk 0
dict for {name middle} $trunks {
  lassign [$middle getLocation] x y
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($units) + 10}] [expr {$y / double($units)}]] \
    -buffer_name write_data_trunk_$trunk -net_name write_data_trunk_$trunk
  incr trunk
}

if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 20
}

# Sign-off's extraction read up to 1.038 ns on long wires that this stage's
# read under 0.9 ns, and buffers that repair adds here are routed round the
# macros worse than it estimates. So the driver of every pin above 0.8 ns is
# made stronger in place, which needs no new wire. The constraints' data
# limit is 1.0 ns.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition 0.8 [current_design]
}
report_check_types -max_slew -violators -scenes $scenes > $reports/near_slew.rpt
foreach mode {func shift} {
  set_mode $mode
  set_max_transition 1.0 [current_design]
}
set stronger 0
set drivers {}
foreach line [split [read [open $reports/near_slew.rpt]] \n] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    foreach larger {2 4 8 16} {
      set inst [$block findInst $name]
      if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL" && ![$inst isDoNotTouch] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        replace_cell $name ${family}_$larger
        incr stronger
        break
      }
    }
  }
}
puts "eco: $stronger drivers of pins above 0.8 ns made stronger"

# Setup is repaired by sizing and buffering alone, and the clock tree, whose
# latencies the port budgets follow, is left as it is.
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,sizedown,buffer -skip_last_gasp -verbose
}

# hold judged again, since the repairs above can take some of it
set hold_worst [expr {min([worst_slack func_fast min], [worst_slack shift_fast min])}]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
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

# The nets touched are all nets of new, removed, resized and moved cells, and
# at the other cells the old and new net of each pin that was connected anew.
set changed [cell_states]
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
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [llength $touched] nets to route again"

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
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  incr round
}
puts "eco: $antennas antenna violations after $round repairs"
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
  puts "eco: $violations router DRC violations"
  if {$violations > 0} {
    fail "$violations rule violations left by the router"
  }
}
if {![design_is_routed -verbose]} {
  fail "the design has unrouted nets"
}

# figures after, on a fresh extraction
extract after
set result [figures after]
puts "eco: $added cells added, $resized resized"
foreach mode {func shift} {
  if {[dict get $result setup $mode slow] < 0} {
    fail [format "%s setup slack %.3f ns at the slow corner" $mode [dict get $result setup $mode slow]]
  }
  if {[dict get $result hold $mode fast] < 0} {
    fail [format "%s hold slack %.3f ns at the fast corner" $mode [dict get $result hold $mode fast]]
  }
}
set setup_worst [expr {min([dict get $result setup func slow], [dict get $result setup shift slow])}]
set hold_worst [expr {min([dict get $result hold func fast], [dict get $result hold shift fast])}]
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
  puts [format "eco: margins not reached (setup %.3f ns against %.3f, hold %.3f ns against %.3f)" \
    $setup_worst $setup_margin $hold_worst $hold_margin]
}
foreach kind {slew capacitance fanout} {
  if {[dict get $result $kind] > 0} {
    fail "[dict get $result $kind] $kind violations"
  }
}

write_db $::env(OUTPUT)
if {$failures > 0} {
  puts "eco: $failures failures"
  exit 1
}
puts "eco: passed"
