read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage $::env(STAGE)
set out $::env(OUT)

proc area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::units) / $::units}
}

# each cell keeps the stage and master with which it first appeared
set origins {}
if {[info exists ::env(PREVIOUS)]} {
  set stream [open $::env(PREVIOUS)]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line name origin master
    dict set origins $name [list $origin $master]
  }
  close $stream
} elseif {$stage ne "synthesis"} {
  utl::error FLW 960 "stage $stage needs the inventory of the stage before it (PREVIOUS)"
}

# Purpose of a cell from its master, its name and the stage that added it. The clock
# tree stage runs setup and hold repair alone, so a buffer that it adds under a name of
# design repair is counted as setup repair.
set design_repair {rebuffer fanout load_slew max_cap max_length wire split}
set setup_repair {rebuffer remap split clone gate_clone}
proc purpose {name master origin} {
  set type [$master getType]
  set cell [$master getName]
  regsub {[0-9]+$} $name {} prefix
  if {[$master isBlock]} { return macro }
  if {[string match spare_* $name]} { return "spare cell" }
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $cell]} { return filler }
  if {[string match sg13g2_decap_* $cell]} { return decap }
  if {$type eq "CORE_WELLTAP"} { return tap }
  if {$type eq "CORE_ANTENNACELL"} { return antenna }
  if {[string match sg13g2_tie* $cell]} { return tie }
  if {$cell eq "sg13g2_slgcp_1"} { return "clock gate" }
  if {[string match sg13g2_*df* $cell]} { return register }
  if {[regexp {^(clkbuf_|clkinv|clkload|channel_clock_buffer_|clock_mouth_|axi_clk_delay)} $name]} {
    return [expr {[string match sg13g2_inv* $cell] ? "clock tree inverter" : "clock tree buffer"}]
  }
  if {$prefix in {input output}} { return "port buffer" }
  if {$prefix eq "hold"} { return "hold repair" }
  if {[string match write_data_buffer_* $name] || [string match write_data_trunk_* $name]} { return "write-data buffer" }
  if {$origin eq "synthesis"} {
    if {[string match sg13g2_buf* $cell]} { return "synthesis buffer" }
    return "synthesis logic"
  }
  switch -- $origin {
    place {
      if {$prefix in $::design_repair} { return "design repair, placement" }
      if {$prefix in $::setup_repair} { return "setup repair, placement" }
    }
    cts {
      if {$prefix in $::setup_repair || $prefix in $::design_repair} { return "setup repair, clock tree" }
    }
    groute {
      if {$prefix in {fanout load_slew max_cap max_length wire}} { return "design repair, global route" }
      if {$prefix in $::setup_repair} { return "setup repair, global route" }
    }
    eco {
      if {$prefix in {fanout load_slew max_cap max_length wire}} { return "design repair, post-route" }
      if {$prefix in $::setup_repair} { return "setup repair, post-route" }
    }
  }
  return ""
}

set classes {}
set kind {}
set unknown {}
set inventory [open $out/$stage.inventory w]
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $origins $name]} {
    lassign [dict get $origins $name] origin first
  } else {
    set origin $stage
    set first [$master getName]
  }
  dict set present $name 1
  set class [purpose $name $master $origin]
  if {$class eq ""} {
    lappend unknown "$name ([$master getName], added at $origin)"
    continue
  }
  set first_master [[ord::get_db] findMaster $first]
  dict set kind [$inst getId] $class
  dict update classes $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0}}] count total before removed
    set entry [list [expr {$count + 1}] [expr {$total + [area $master]}] [expr {$before + [area $first_master]}] $removed]
  }
  puts $inventory [list $name $origin $first]
}
close $inventory

# cells of the stage before that are gone
dict for {name entry} $origins {
  if {[dict exists $present $name]} continue
  lassign $entry origin first
  set master [[ord::get_db] findMaster $first]
  set class [purpose $name $master $origin]
  if {$class eq ""} { set class "other" }
  dict update classes $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0}}] count total before removed
    set entry [list $count $total $before [expr {$removed + 1}]]
  }
}

if {[llength $unknown] > 0} {
  utl::error FLW 961 "[llength $unknown] cells of no known purpose, such as [lindex $unknown 0]"
}

set stream [open $out/$stage.classes w]
dict for {class entry} $classes {
  lassign $entry count total before removed
  puts $stream [format "%s|%d|%.1f|%.1f|%d" $class $count $total $before $removed]
}
close $stream
utl::info FLW 962 "$stage: [llength [$block getInsts]] instances in [dict size $classes] classes"

if {![info exists ::env(BY_UNIT)]} {
  exit
}

# The flattened logic has no hierarchy in its names, so a cell takes the unit of the
# nearest named cell in its fan-out (sink side) and in its fan-in (source side),
# found by one breadth-first search from all named cells at once.
proc unit_name {name} {
  if {[string first . $name] < 0} {
    if {[regexp {^\\?\{?([A-Za-z_0-9]+)} $name -> register] && [string first {$_} $name] >= 0} {
      return "top $register"
    }
    return ""
  }
  regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name .] 0] {} unit
  return $unit
}

proc port_name {bterm} {
  regsub {\[[0-9]+\]$} [$bterm getName] {} name
  return "port $name"
}

proc label_units {block direction} {
  set labels {}
  set queue {}
  foreach inst [$block getInsts] {
    set unit [unit_name [$inst getName]]
    if {$unit ne ""} {
      dict set labels [$inst getId] $unit
      lappend queue $inst
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set io [$bterm getIoType]
    if {($direction eq "down" && $io ne "OUTPUT") || ($direction eq "up" && $io ne "INPUT")} continue
    set label [expr {$direction eq "down" ? "output ports" : [port_name $bterm]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $labels [$inst getId]]} continue
      if {($direction eq "down" && [$iterm isOutputSignal]) || ($direction eq "up" && [$iterm isInputSignal])} {
        dict set labels [$inst getId] $label
        lappend queue $inst
      }
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set label [dict get $labels [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$direction eq "down" && ![$iterm isInputSignal]} continue
      if {$direction eq "up" && ![$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $labels [$next getId]] || [[$next getMaster] isBlock]} continue
        if {($direction eq "down" && [$other isOutputSignal]) || ($direction eq "up" && [$other isInputSignal])} {
          dict set labels [$next getId] $label
          lappend queue $next
        }
      }
    }
  }
  return $labels
}
set sink_units [label_units $block down]
set source_units [label_units $block up]

proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "down" && ![$iterm isOutputSignal]} continue
    if {$direction eq "up" && ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {$direction eq "down" && [$other isInputSignal]} { lappend found [$other getInst] }
      if {$direction eq "up" && [$other isOutputSignal]} { lappend found [$other getInst] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq ($direction eq "down" ? "OUTPUT" : "INPUT")} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc label_of {labels object} {
  if {[string match *dbBTerm* $object]} {
    return [expr {[$object getIoType] eq "INPUT" ? [port_name $object] : "output ports"}]
  }
  if {[dict exists $labels [$object getId]]} {
    return [dict get $labels [$object getId]]
  }
  return unknown
}

proc is_repeater {object} {
  if {[string match *dbBTerm* $object]} { return 0 }
  set cell [[$object getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { return 0 }
  expr {[string first . [$object getName]] < 0 && ![regexp {^(clkbuf_|clkinv|channel_clock|axi_clk_delay|write_data)} [$object getName]]}
}

# source and sink unit of every repeater added by repair, through chains of repeaters
set pairs {}
foreach inst [$block getInsts] {
  if {![dict exists $kind [$inst getId]]} continue
  set class [dict get $kind [$inst getId]]
  if {![regexp {repair} $class] || ![is_repeater $inst]} continue
  set root $inst
  for {set hops 0} {$hops < 64} {incr hops} {
    set drivers [neighbours $root up]
    if {[llength $drivers] != 1 || ![is_repeater [lindex $drivers 0]]} break
    set root [lindex $drivers 0]
  }
  set drivers [neighbours $root up]
  set source [expr {[llength $drivers] == 1 ? [label_of $source_units [lindex $drivers 0]] : "unknown"}]
  set tally {}
  set level [list $inst]
  for {set hops 0} {$hops < 64 && [llength $level] > 0} {incr hops} {
    set next {}
    foreach cell $level {
      foreach load [neighbours $cell down] {
        if {[is_repeater $load]} {
          lappend next $load
        } else {
          dict incr tally [label_of $sink_units $load]
        }
      }
    }
    set level $next
  }
  set sink unknown
  if {[dict size $tally] > 0} {
    set sink [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
  }
  dict update pairs "$source|$sink|$class" entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
    set entry [list [expr {$count + 1}] [expr {$total + [area [$inst getMaster]]}]]
  }
}
set stream [open $out/$stage.units w]
dict for {key entry} $pairs {
  puts $stream "$key|[lindex $entry 0]|[format %.1f [lindex $entry 1]]"
}
close $stream

# cells in the four delay-line channels, each between the macros of a pair, and in the gather band
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMax] $inst]
  }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]
set regions {}
set pair 0
foreach {upper lower} $banks {
  set top [[$upper getBBox] yMin]
  set bottom [[$lower getBBox] yMax]
  lappend regions "channel $pair" [list [[$upper getBBox] xMin] $bottom [[$upper getBBox] xMax] $top]
  incr pair
}
set band [$block findRegion gather]
if {$band ne "NULL"} {
  set box [lindex [$band getBoundaries] 0]
  lappend regions "gather band" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set counts {}
foreach inst [$block getInsts] {
  if {![dict exists $kind [$inst getId]]} continue
  set class [dict get $kind [$inst getId]]
  if {$class in {filler macro}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where elsewhere
  foreach {region limits} $regions {
    lassign $limits x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $region
      break
    }
  }
  dict update counts "$where|$class" entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
    set entry [list [expr {$count + 1}] [expr {$total + [area [$inst getMaster]]}]]
  }
}
set stream [open $out/$stage.regions w]
dict for {key entry} $counts {
  puts $stream "$key|[lindex $entry 0]|[format %.1f [lindex $entry 1]]"
}
close $stream
