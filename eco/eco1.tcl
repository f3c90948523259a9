source [file join [file dirname [info script]] eco1_common.tcl]

set before [figures before]

source $::env(PATCH)
set original [cell_states]
remove_fillers
global_route -start_incremental

# The database keeps the brackets of a flattened name escaped, as the
# netlist writes it, and new names follow, or the DEF reads them as bus bits.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# new registers as their scan twins, new clock gates as synthesized, and the
# copied logic. A register behind a new clock gate takes its clock from the
# gate; every other new register and gate hangs on a leaf of the tree.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_cells {}
set new_registers {}
set new_gates {}
set gated {}
foreach entry $eco_registers {
  lassign $entry name master clock gate
  if {$master eq "sg13g2_slgcp_1"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    dict set new_gates [$inst getName] $clock
  } elseif {[dict exists $twins $master]} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [escaped $name]]
  } else {
    error "register $name of $master is neither a clock gate nor a register with a scan twin"
  }
  dict set new_registers [$inst getName] $clock
  if {$gate ne ""} {
    dict set gated [$inst getName] [escaped $gate]
  }
  lappend new_cells $inst
}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
}

# A port's logic is taken behind its buffer at the pin, so that the port
# keeps a single load.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc find_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped [lindex $args 0]]]
      }
    }
    pin {
      lassign $args instance pin
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        error "no instance $instance"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "pin $instance/$pin is not connected"
      }
    }
    port {
      set net [port_net [lindex $args 0]]
    }
  }
  return $net
}

# own nets first, then the pins of existing cells, which the new registers'
# outputs are among
set ties 0
foreach pass {net other} {
  foreach entry $eco_connections {
    lassign $entry instance pin kind
    if {($pass eq "net") != ($kind eq "net")} continue
    set iterm [[$block findInst $instance] findITerm $pin]
    if {$kind eq "tie"} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [escaped ${instance}_tie]]
      set net [odb::dbNet_create $block [escaped ${instance}_high]]
      [$tie findITerm L_HI] connect $net
      $iterm connect $net
      lappend new_cells $tie
      incr ties
      continue
    }
    $iterm connect [find_net $kind {*}[lrange $entry 3 end]]
  }
}

# changed register inputs onto their new logic
set dropped {}
foreach entry $eco_changed {
  lassign $entry instance pin kind
  set iterm [[$block findInst $instance] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $kind {*}[lrange $entry 3 end]]
  lappend dropped [$old getName]
}

# logic that no longer drives anything is removed, back to registers, macros and ports
set removed_names {}
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {df|lgcp|dll} [$master getName]] || [string match clkbuf* [$inst getName]]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$used} continue
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    lappend dropped {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells created ($ties ties), [llength $removed_names] dead cells removed"

# the new gates' outputs are clock nets, each within the fanout limit
dict for {name clock} $new_gates {
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate $name drives nothing"
  }
  $net setSigType CLOCK
  set sinks [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
  if {$sinks > 8} {
    error "clock gate $name drives $sinks registers, over the fanout limit of 8"
  }
}
dict for {name gate} $gated {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL" || $net ne [[[$block findInst $gate] findITerm GCLK] getNet]} {
    error "register $name is not clocked by its gate $gate"
  }
}

# The gate's own output is too weak for eight clock pins spread over the
# free sites around it (0.87 ns of slew on a first layout), so each gate
# drives its registers through a buffer of the tree's kind.
set gate_buffers {}
dict for {name clock} $new_gates {
  set gated_net [[[$block findInst $name] findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] [string map {.u_cell .u_buffer} $name]]
  set net [odb::dbNet_create $block [$gated_net getName]_buffered]
  $net setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $net
  dict set gate_buffers [$buffer getName] $name
  lappend new_cells $buffer
}
set stream [open $reports/removed_cells.txt w]
puts $stream [join [lsort $removed_names] \n]
close $stream

# placement targets: each new cell at the mean of the cells it connects to,
# settled over a few rounds since new cells also join new cells
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" && ![dict exists $::targets $cell]} continue
      if {[dict exists $::targets $cell]} {
        lappend places {*}[dict get $::targets $cell]
      } else {
        lappend places [[$cell getBBox] xMin] [[$cell getBBox] yMin]
      }
    }
  }
  return $places
}

proc settle {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set places [neighbours $inst]
      if {[llength $places] == 0} continue
      set x 0
      set y 0
      foreach {px py} $places {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set count [expr {[llength $places] / 2}]
      dict set ::targets $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Each new register hangs on a leaf of its clock's tree that no clock gate
# lies above, that has room under the library's fanout limit of 8 and a slew
# well inside the clock-path limit, and that clocks no memory, whose clock
# pins are balanced on their own. Registers that feed each other go to one
# cluster of such leaves, within 250 um of each other and 50 ps of one
# insertion delay, so that a counter stays together and the skew between its
# registers stays small. Of the clusters with room enough, the one taken is
# nearest to the middle of the unit's own cells, where 100 ps from the unit's
# median insertion delay weigh as much as 50 um. The tree has a family of
# leaves near 1.4 ns and one near 2.0 ns at the slow corner. Each register
# is placed beside a leaf's buffer, and takes the nearest leaf of its cluster
# again once it is legalized.
proc tree_root {buffer} {
  set inst $buffer
  while 1 {
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} {
      return ""
    }
  }
}

proc latency {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

set fanout_limit 8
set leaf_slew 0.2
set latency_band 0.05
set cluster_size [expr {250 * $units}]
set weight [expr {500 * $units}]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  set driver ""
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
  }
  if {$driver eq "" || $sinks >= $fanout_limit || $macro} continue
  set root_port [tree_root [$driver getInst]]
  if {$root_port eq ""} continue
  set output [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {[get_property [get_pins $output] slew_max_rise] > $leaf_slew} continue
  set box [[$driver getInst] getBBox]
  dict lappend leaves $root_port [list $net [list [$box xMin] [$box yMin]] [expr {$fanout_limit - $sinks}] [latency $output]]
}

# New registers that feed each other through at most three new cells form
# a group (a counter and its event register, say). Each group takes one
# cluster, and groups of a unit take clusters in turn.
proc followers {inst depth} {
  set found {}
  set frontier [list $inst]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || [dict exists $::original [$other getName]]} continue
          if {[dict exists $::new_registers [$other getName]]} {
            dict set found [$other getName] 1
          } else {
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  dict keys $found
}

set links {}
dict for {name clock} $new_registers {
  foreach other [followers [$block findInst $name] 3] {
    if {$other ne $name} {
      dict lappend links $name $other
      dict lappend links $other $name
    }
  }
}
set groups {}
set grouped {}
foreach name [lsort -dictionary [dict keys $new_registers]] {
  if {[dict exists $grouped $name]} continue
  set members {}
  set queue [list $name]
  dict set grouped $name 1
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $current
    if {![dict exists $links $current]} continue
    foreach other [lsort -dictionary [dict get $links $current]] {
      if {![dict exists $grouped $other]} {
        dict set grouped $other 1
        lappend queue $other
      }
    }
  }
  lappend groups $members
}

# the new cells that hang on leaves: registers without a new gate, and gates
proc leaf_sinks {names} {
  lmap name $names { if {[dict exists $::gated $name]} continue; set name }
}

set targets {}
set clusters {}
set medians {}
set middles {}
set clock_report [open $reports/clock_leaves.txt w]
foreach names $groups {
  set unit [lindex [split [lindex $names 0] .] 0]
  set clock [dict get $new_registers [lindex $names 0]]
  if {![dict exists $middles $unit]} {
    set xs {}
    set ys {}
    set latencies {}
    foreach other [$block getInsts] {
      if {![string match $unit.* [$other getName]] || ![dict exists $original [$other getName]]} continue
      lappend xs [[$other getBBox] xMin]
      lappend ys [[$other getBBox] yMin]
      if {[string match sg13g2_sdf* [[$other getMaster] getName]]} {
        lappend latencies [latency [$other getName]/CLK]
      }
    }
    dict set middles $unit [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
    dict set medians $unit [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
  }
  set middle [dict get $middles $unit]
  set median [dict get $medians $unit]

  set chosen ""
  foreach seed [dict get $leaves $clock] {
    set members {}
    set index 0
    foreach leaf [dict get $leaves $clock] {
      if {[lindex $leaf 2] > 0 && [distance [lindex $leaf 1] [lindex $seed 1]] <= $cluster_size &&
          abs([lindex $leaf 3] - [lindex $seed 3]) <= $latency_band} {
        lappend members [list [distance [lindex $leaf 1] [lindex $seed 1]] $index]
      }
      incr index
    }
    set room [tcl::mathop::+ 0 {*}[lmap member $members { lindex [dict get $leaves $clock] [lindex $member 1] 2 }]]
    set cost [expr {[distance [lindex $seed 1] $middle] + $weight * abs([lindex $seed 3] - $median)}]
    if {$room >= [llength [leaf_sinks $names]] && ($chosen eq "" || $cost < $lowest)} {
      set chosen [list $seed [lsort -integer -index 0 $members]]
      set lowest $cost
    }
  }
  if {$chosen eq ""} {
    error "no cluster of leaves of $clock has room for the [llength $names] registers of [lindex $names 0]"
  }
  lassign $chosen seed members
  puts [format "eco: %d registers and gates from %s, %d of them on leaves near %.3f ns, %.0f um from the middle of %s (its median insertion delay %.3f ns)" \
    [llength $names] [lindex $names 0] [llength [leaf_sinks $names]] [lindex $seed 3] [expr {[distance [lindex $seed 1] $middle] / double($units)}] $unit $median]

  # the cluster's leaves filled from its seed outwards
  dict set clusters $names [lmap member $members { lindex $member 1 }]
  set queue [leaf_sinks $names]
  foreach member $members {
    set index [lindex $member 1]
    set choices [dict get $leaves $clock]
    lassign [lindex $choices $index] net place room delay
    while {$room > 0 && [llength $queue] > 0} {
      set inst [$block findInst [lindex $queue 0]]
      set queue [lrange $queue 1 end]
      [$inst findITerm CLK] connect $net
      dict set targets $inst $place
      incr room -1
      puts $clock_report [format "%s %s leaf %.3f ns" [$inst getName] [$net getName] $delay]
    }
    lset choices $index 2 $room
    dict set leaves $clock $choices
  }
  # a register behind a new gate is placed beside its gate, as is the gate's buffer
  foreach name $names {
    if {[dict exists $gated $name]} {
      dict set targets [$block findInst $name] [dict get $targets [$block findInst [dict get $gated $name]]]
    }
  }
  dict for {buffer gate} $gate_buffers {
    if {$gate in $names} {
      dict set targets [$block findInst $buffer] [dict get $targets [$block findInst $gate]]
    }
  }
}
close $clock_report

set logic [lmap inst $new_cells { if {[dict exists $new_registers [$inst getName]] || [dict exists $gate_buffers [$inst getName]]} continue; set inst }]
settle $logic 8
foreach inst $new_cells {
  if {![dict exists $targets $inst]} {
    error "[$inst getName] has no placed cell within reach"
  }
}

# new cells at their targets, legalized with every other cell locked
foreach inst $new_cells {
  lassign [dict get $targets $inst] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# Every start cell is locked from here until the last legalization, so that
# only new cells move, repair's own legalization included.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set moves {}
foreach inst $new_cells {
  lassign [dict get $targets $inst] x y
  set box [$inst getBBox]
  lappend moves [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($units)}]
}
puts [format "eco: new cells legalized, %.1f um from their targets at most" [tcl::mathfunc::max {*}$moves]]

# each register of a group onto the nearest leaf of its cluster that still
# has room, the registers farthest from their cluster first
set clock_report [open $reports/clock_leaves.txt w]
dict for {names indices} $clusters {
  set clock [dict get $new_registers [lindex $names 0]]
  set choices [dict get $leaves $clock]
  set names [leaf_sinks $names]
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach index $indices {
      if {[lindex $choices $index 0] eq $net} {
        lset choices $index 2 [expr {[lindex $choices $index 2] + 1}]
      }
    }
  }
  set order [lsort -integer -decreasing -index 0 [lmap name $names {
    set box [[$block findInst $name] getBBox]
    list [tcl::mathfunc::min {*}[lmap index $indices { distance [lindex $choices $index 1] [list [$box xMin] [$box yMin]] }]] $name
  }]]
  foreach entry $order {
    set inst [$block findInst [lindex $entry 1]]
    set box [$inst getBBox]
    set best ""
    foreach index $indices {
      set gap [distance [lindex $choices $index 1] [list [$box xMin] [$box yMin]]]
      if {[lindex $choices $index 2] > 0 && ($best eq "" || $gap < $nearest)} {
        set best $index
        set nearest $gap
      }
    }
    lassign [lindex $choices $best] net place room delay
    lset choices $best 2 [expr {$room - 1}]
    [$inst findITerm CLK] connect $net
    puts $clock_report [format "%s %s %.1f um, leaf %.3f ns" [$inst getName] [$net getName] [expr {$nearest / double($units)}] $delay]
  }
  dict set leaves $clock $choices
}
close $clock_report

# scan chains as stitched: each chain from its input port through the scan
# data pins, with the buffers, delay cells and inverter pairs that repair put
# on the way
proc next_flop {net} {
  set visited {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc chain_clock {flop} {
  set clocks [get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "[$flop getName] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set flops {}
  set iterm [next_flop [$bterm getNet]]
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend flops $inst
    set iterm [next_flop [[$inst findITerm Q] getNet]]
  }
  dict set chains [$bterm getName] $flops
}

# every register of the start layout on exactly one traced chain
set traced 0
foreach {port flops} $chains {
  incr traced [llength $flops]
}
set scan_registers [llength [lmap inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
  set inst
}]]
if {$traced != $scan_registers} {
  error "the traced chains hold $traced registers, the layout $scan_registers"
}

# Each new register goes into the chain with room whose register nearest to
# it is nearest, behind that register, and takes its scan enable from the
# leaf of the scan_en tree that the next register reads, so that the port
# keeps its one buffer. Chains keep to 800 registers.
set chain_limit 800
dict for {name clock} $new_registers {
  if {[dict exists $new_gates $name]} continue
  set inst [$block findInst $name]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set best ""
  dict for {port flops} $chains {
    if {[llength $flops] >= $chain_limit} continue
    if {[chain_clock [lindex $flops 0]] ne $clock} continue
    set index 0
    foreach flop [lrange $flops 0 end-1] {
      set box [$flop getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best [list $port $index]
        set nearest $distance
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no chain of $clock has room for $name"
  }
  lassign $best port index
  set flops [dict get $chains $port]
  set next [[lindex $flops [expr {$index + 1}]] findITerm SCD]
  set data [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $data
  [$inst findITerm SCE] connect [[[lindex $flops [expr {$index + 1}]] findITerm SCE] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm Q] connect $q
  }
  $next connect $q
  dict set chains $port [linsert $flops [expr {$index + 1}] $inst]
}
# Each new gate takes its test enable from the scan_en leaf of the first
# register behind it, the port keeping its one buffer.
dict for {name clock} $new_gates {
  set behind [lsort -dictionary [lmap {register gate} $gated { if {$gate ne $name} continue; set register }]]
  if {[llength $behind] == 0} {
    error "clock gate $name clocks no new register"
  }
  set enable [[[$block findInst [lindex $behind 0]] findITerm SCE] getNet]
  set iterm [[$block findInst $name] findITerm SCE]
  $iterm disconnect
  $iterm connect $enable
}

set chain_report [open $reports/scan_chains.txt w]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { if {[string match {scan_in\[*\]} [$bterm getName]]} { $bterm getName } else continue }]] {
  set flops [dict get $chains $bterm]
  set clock [chain_clock [lindex $flops 0]]
  puts $chain_report "$bterm [string map {scan_in scan_out} $bterm] $clock [llength $flops]"
}
close $chain_report


# Repair acts on the new cells and the nets that the change touched alone:
# every start cell and every untouched net are held.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# Before routing, the estimates read the new paths up to 0.5 ns faster than
# the extraction after routing, where the new cells lie scattered in the
# gaps that the start cells leave. Setup is therefore repaired to a margin of
# that size here, which only the new cells and touched nets can take.
repair_timing -setup -setup_margin $::env(ECO_PLACED_SETUP_MARGIN) -sequence sizeup,sizedown,buffer -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement

route_changes $original $original edit

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
if {$failures > 0} {
  puts "eco: $failures failures"
  exit 1
}
puts "eco: passed"
