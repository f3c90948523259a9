set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double($::units)}
}

# the flow's settings, as make reads them for the configuration
set settings {}
foreach name {DIE_AREA CORE_AREA MACRO_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  dict set settings $name [string trim $::env($name)]
}
set keepout [dict get $settings MACRO_KEEPOUT]

# the configuration's targets
if {![info exists ::env(FLOORPLAN_TARGETS)] || ![file readable $::env(FLOORPLAN_TARGETS)]} {
  puts "FAIL no targets file (FLOORPLAN_TARGETS)"
  exit 1
}
namespace eval targets {}
if {[catch {namespace eval targets [list source $::env(FLOORPLAN_TARGETS)]} message]} {
  puts "FAIL targets file $::env(FLOORPLAN_TARGETS): $message"
  exit 1
}
foreach name {outline die_area die_aspect core_aspect utilization lanes chains pin_sides buffer_orient buffer_pins
    delay_line_pairs routing_layers spare_clusters reaches} {
  if {![info exists targets::$name]} {
    puts "FAIL targets file $::env(FLOORPLAN_TARGETS) does not set $name"
    exit 1
  }
}
puts "targets of $::env(FLOORPLAN_TARGETS)"

# the settings against the targets
proc same_numbers {a b} {
  if {[llength $a] != [llength $b]} {
    return 0
  }
  foreach x $a y $b {
    if {abs($x - $y) > 1e-6} {
      return 0
    }
  }
  return 1
}
if {![same_numbers [dict get $settings DIE_AREA] $targets::outline]} {
  fail "setting DIE_AREA is [dict get $settings DIE_AREA], not the targets' outline $targets::outline"
}
lassign $targets::routing_layers lowest highest
if {[dict get $settings MIN_ROUTING_LAYER] ne $lowest || [dict get $settings MAX_ROUTING_LAYER] ne $highest} {
  fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not $lowest to $highest"
}

# the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and core of the settings, die area and aspect
set outline [lmap value [dict get $settings DIE_AREA] { expr {round($value * $units)} }]
if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die [um [$die xMax]] x [um [$die yMax]] um, not the outline of DIE_AREA"
}
set core_area [lmap value [dict get $settings CORE_AREA] { expr {round($value * $units)} }]
if {$core_area ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fail [format "core (%.2f, %.2f) to (%.2f, %.2f) um, not CORE_AREA" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}
set area [expr {$die_width * $die_height}]
puts [format "die %.2f x %.2f um, %.0f um2, aspect %.4f" $die_width $die_height $area [expr {$die_width / $die_height}]]
if {$area > $targets::die_area} {
  fail [format "die area %.0f um2, over %s um2" $area $targets::die_area]
}
if {[llength $targets::die_aspect] > 0} {
  lassign $targets::die_aspect low high
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < $low || $aspect > $high} {
    fail [format "die aspect %.4f, not %s to %s" $aspect $low $high]
  }
}
lassign $targets::core_aspect low high
set aspect [expr {$core_width / $core_height}]
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.4f, not %s to %s east-west" $aspect $low $high]
}

# utilization of the synthesized netlist in the core
set counts {}
set stream [open $::env(NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> master]} {
    dict incr counts $master
  }
}
close $stream
set synthesized 0.0
dict for {master count} $counts {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "netlist cell $master has no LEF"
    continue
  }
  set synthesized [expr {$synthesized + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set utilization [expr {100 * $synthesized / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, aspect %.4f, utilization of the netlist %.1f %%" $core_width $core_height $aspect $utilization]
lassign $targets::utilization low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f %% of the netlist, not %s to %s %%" $utilization $low $high]
}

# macros
set banks {}
set buffers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  switch [$master getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend buffers $inst }
    default { fail "unknown macro [$inst getName]" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  fail "[llength $banks] delay-line and [llength $buffers] chip-buffer macros, not 8 and 2"
}

# keep-outs: no cell within the keep-out of a macro, and a blockage over it
set width [expr {round($keepout * $units)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $width)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $width)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $width)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $width)}]
  dict set keepouts $inst [list $x1 $y1 $x2 $y2]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no keep-out of $keepout um round [$inst getName]"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      fail "[$other getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# signal pins of a macro: the south side holds them when all lie below its centre
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2 < $centre} { incr south } else { incr north }
  }
  if {$north == 0} { return south }
  if {$south == 0} { return north }
  return both
}

# chip buffers R0 on the north edge, pins south, despreader pins between them
set buffers [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $buffers]
foreach inst $buffers {
  if {[$inst getOrient] ne $targets::buffer_orient || [pin_side $inst] ne $targets::buffer_pins} {
    fail "chip buffer [$inst getName] is [$inst getOrient] with its pins [pin_side $inst], not $targets::buffer_orient with its pins $targets::buffer_pins"
  }
  if {[$core yMax] - [[$inst getBBox] yMax] > $width} {
    fail "chip buffer [$inst getName] is not on the north edge"
  }
}

# delay line in the north-west, in pairs whose pin edges face one channel
set pairs 0
set channels {}
set stack_top [$core yMin]
foreach inst $banks {
  set box [$inst getBBox]
  set stack_top [expr {max($stack_top, [$box yMax])}]
  if {[$box xMin] != [$core xMin]} {
    fail "delay-line macro [$inst getName] is not on the west edge"
  }
  set side [pin_side $inst]
  if {$side ne "south"} continue
  set facing ""
  foreach other $banks {
    set above [$other getBBox]
    if {[$above yMax] <= [$box yMin] && ($facing eq "" || [$above yMax] > [[$facing getBBox] yMax])} {
      set facing $other
    }
  }
  if {$facing ne "" && [pin_side $facing] eq "north"} {
    incr pairs
    lappend channels [list $inst $facing]
  }
}
if {$stack_top < [$core yMax] - [$core dy] / 4} {
  fail "the delay line does not start in the northern quarter"
}
if {$pairs != $targets::delay_line_pairs} {
  fail "$pairs delay-line pairs face a shared channel, not $targets::delay_line_pairs"
}

# The first macro whose keep-out overlaps a box, and that keep-out. Keep-outs
# that only touch the box do not count.
proc keepout_over {box keepouts skip} {
  lassign $box x1 y1 x2 y2
  dict for {inst area} $keepouts {
    if {$inst in $skip} continue
    lassign $area a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return [list $inst $area]
    }
  }
  return ""
}
proc box_um {box} {
  lassign $box x1 y1 x2 y2
  format "(%.2f, %.2f) to (%.2f, %.2f)" [um $x1] [um $y1] [um $x2] [um $y2]
}

# Every channel opens east into the gather band through its mouth, the strip
# one keep-out wide east of the pair's east edge, between the lower macro's top
# and the upper macro's bottom. The keep-outs of the pair's own macros reach
# into the mouth from above and below, and are not counted.
set blocked 0
foreach pair $channels {
  lassign $pair upper lower
  set east [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
  set mouth [list $east [[$lower getBBox] yMax] [expr {$east + $width}] [[$upper getBBox] yMin]]
  set found [keepout_over $mouth $keepouts $pair]
  if {$found ne ""} {
    lassign $found inst area
    fail "the mouth [box_um $mouth] of the channel of [$upper getName] lies in the keep-out [box_um $area] of [$inst getName]"
    incr blocked
  }
}
puts "channel mouths: [llength $channels], $blocked in a macro keep-out"

# Every row of the gather band outside every keep-out. The rows are taken on
# the row grid over the band's area, not from the rows of the layout, which
# the floorplan cuts out of every keep-out.
set region [$block findRegion gather]
set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
if {[llength $boxes] == 0} {
  fail "no gather band (region gather)"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows 0
set covered {}
foreach boundary $boxes {
  set x1 [expr {max([$core xMin], [$boundary xMin])}]
  set x2 [expr {min([$core xMax], [$boundary xMax])}]
  set y [expr {[$core yMin] + ([$boundary yMin] - [$core yMin]) / $row_height * $row_height}]
  for {} {$y < [$boundary yMax] && $x1 < $x2} {incr y $row_height} {
    set y1 [expr {max($y, [$boundary yMin])}]
    set y2 [expr {min($y + $row_height, [$boundary yMax])}]
    incr rows
    set found [keepout_over [list $x1 $y1 $x2 $y2] $keepouts {}]
    if {$found ne ""} {
      lappend covered [list $y2 $x1 $y1 $x2 {*}$found]
    }
  }
}
puts "gather band: $rows rows, [llength $covered] in a macro keep-out"
if {[llength $covered] > 0} {
  lassign [lindex [lsort -integer -decreasing -index 0 $covered] 0] y2 x1 y1 x2 inst area
  fail "[llength $covered] of $rows rows of the gather band lie in macro keep-outs, the first [box_um [list $x1 $y1 $x2 $y2]] in the keep-out [box_um $area] of [$inst getName]"
}
if {$rows == 0 && [llength $boxes] > 0} {
  fail "the gather band holds no row"
}

# pins by side, on the signal layers
set tech [$db getTech]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel] && $level > 0} {
    lappend signal_layers [$layer getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $targets::pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side side, not $expected"
  }
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer, not on $lowest to $highest"
  }
  if {$side eq "north" && [llength $buffers] == 2} {
    if {[$box xMin] < [[[lindex $buffers 0] getBBox] xMax] || [$box xMax] > [[[lindex $buffers 1] getBBox] xMin]} {
      fail "pin $name is not between the chip buffers"
    }
  }
}

# Each lane in an area of its own: the region lane_<n> of the floorplan holds at
# least 95 % of the cell area of lane n's cells, which are the cells named after
# the lane (registers, clock gates, tie cells) and the members of its group, where
# the layout still has one. A lane's pieces are its connected parts on a grid of
# 20 um, a bin counting for the lane with the most cell area in it where that fills
# a quarter of the bin; parts of fewer than ten bins are not counted.
set share 0.95
set bin [expr {round(20 * $units)}]
set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    dict set lane_cells $lane $inst 1
  }
}
foreach group [$block getGroups] {
  if {[regexp {^lane_([0-9]+)$} [$group getName] -> lane]} {
    foreach inst [$group getInsts] {
      dict set lane_cells $lane $inst 1
    }
  }
}
set named_lanes [lsort -integer -unique [lmap inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} continue
  set lane
}]]
puts "[llength $named_lanes] lanes found by name"
if {[llength $named_lanes] != $targets::lanes} {
  fail "[llength $named_lanes] lanes found by name, not $targets::lanes"
}
set bins {}
set areas {}
foreach lane [lsort -integer [dict keys $lane_cells]] {
  set region [$block findRegion lane_$lane]
  set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
  if {[llength $boxes] == 0} {
    fail "lane $lane has no area (region lane_$lane)"
  } else {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set areas $lane [list $x1 $y1 $x2 $y2]
  }
  set total 0.0
  set inside 0.0
  set xs {}
  set ys {}
  foreach inst [dict keys [dict get $lane_cells $lane]] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[dict exists $areas $lane]} {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
        set inside [expr {$inside + $area}]
      }
    }
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    dict set bins $key $lane [expr {([dict exists $bins $key $lane] ? [dict get $bins $key $lane] : 0) + $area}]
  }
  dict set totals $lane [list $total $inside [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# the bins of each lane, and their connected parts
set owned {}
dict for {key by_lane} $bins {
  set best ""
  dict for {lane area} $by_lane {
    if {$best eq "" || $area > [dict get $by_lane $best]} {
      set best $lane
    }
  }
  if {[dict get $by_lane $best] >= 0.25 * $bin * $bin} {
    dict set owned $key $best
  }
}
proc pieces {owned lane} {
  set seen {}
  set count 0
  dict for {key owner} $owned {
    if {$owner != $lane || [dict exists $seen $key]} continue
    set size 0
    set queue [list $key]
    dict set seen $key 1
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      incr size
      lassign [split $current ,] x y
      foreach near [list [expr {$x + 1}],$y [expr {$x - 1}],$y $x,[expr {$y + 1}] $x,[expr {$y - 1}]] {
        if {[dict exists $owned $near] && [dict get $owned $near] == $lane && ![dict exists $seen $near]} {
          dict set seen $near 1
          lappend queue $near
        }
      }
    }
    if {$size >= 10} {
      incr count
    }
  }
  return $count
}
set spans {}
foreach lane [lsort -integer [dict keys $totals]] {
  lassign [dict get $totals $lane] total inside x1 y1 x2 y2
  set fraction [expr {$inside / $total}]
  puts [format "lane %2d: cells in (%.1f, %.1f) to (%.1f, %.1f) um, %d pieces, %.1f %% of %.0f um2 in its area" \
    $lane [um $x1] [um $y1] [um $x2] [um $y2] [pieces $owned $lane] [expr {100 * $fraction}] [expr {$total / $units / $units}]]
  if {[dict exists $areas $lane] && $fraction < $share} {
    fail [format "lane %d keeps %.1f %% of its cell area in its area, less than %.0f %%" $lane [expr {100 * $fraction}] [expr {100 * $share}]]
  }
}
foreach lane [dict keys $areas] {
  lassign [dict get $areas $lane] x1 y1 x2 y2
  foreach other [dict keys $areas] {
    lassign [dict get $areas $other] a1 b1 a2 b2
    if {$other > $lane && $x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      fail "the areas of lanes $lane and $other overlap"
    }
  }
}

# Each port net is one cell pin and a short wire: its one cell, a buffer or a tie
# cell, has the pin within 40 um. The nets of the clock ports reach the clock pins
# directly until the tree is built, and are passed over until then. Once it is
# built, a clock port's one cell is the tree's root buffer, which the tree
# builder places, so its distance is not held.
set reach [expr {round(40 * $units)}]
set furthest 0
set checked 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set clock 1
    }
  }
  if {$clock} continue
  set name [$bterm getName]
  set iterms [$net getITerms]
  set root [expr {[$net getSigType] eq "CLOCK" && [llength $iterms] == 1 &&
    [string match clkbuf_0_* [[[lindex $iterms 0] getInst] getName]]}]
  if {[llength $iterms] != 1} {
    fail "port $name connects to [llength $iterms] cell pins"
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![regexp {^sg13g2_(buf|inv|tie)} [$master getName]]} {
    fail "port $name connects to a [$master getName], not a buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [[lindex $iterms 0] getBBox]
  set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2) + \
    abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]
  if {$root} continue
  set furthest [expr {max($furthest, $distance)}]
  incr checked
  if {$distance > $reach} {
    fail [format "port %s: its cell %s stands %.1f um from the pin" $name [[[lindex $iterms 0] getInst] getName] [um $distance]]
  }
}
puts [format "%d ports each on one cell, at most %.1f um from the pin" $checked [um $furthest]]

# What a net reaches through buffers and pairs of inverters, which port and repair
# buffering put on scan data: the pins and output ports that see it uninverted.
proc reached {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
          }
        }
      } elseif {!$inverted} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# scan: every flop a scan flop in one chain, chains of at most 800 flops on one clock each
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match sg13g2_sdf* $master]} {
    dict set flops [$inst getName] 0
  }
}
set chains 0
set chain_clocks {}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
foreach input $inputs {
  set output [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  set length 0
  set clocks {}
  while 1 {
    set scan {}
    if {$net ne "NULL"} {
      foreach item [reached $net] {
        if {[string match *dbBTerm* $item] && [string match scan_out* [$item getName]]} {
          lappend scan $item
        } elseif {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SCD"} {
          lappend scan $item
        }
      }
    }
    if {[llength $scan] != 1} {
      fail "chain from $input breaks after $length flops"
      break
    }
    set item [lindex $scan 0]
    if {[string match *dbBTerm* $item]} {
      if {[$item getName] ne $output} { fail "chain from $input ends at [$item getName]" }
      break
    }
    set name [[$item getInst] getName]
    if {[dict get $flops $name]} {
      fail "chain from $input runs into $name a second time"
      break
    }
    dict set flops $name 1
    incr length
    set inst [$block findInst $name]
    dict set clocks [clock_root [$inst findITerm CLK]] 1
    set net [[$inst findITerm Q] getNet]
  }
  incr chains
  if {$length > 800} {
    fail "chain from $input holds $length flops"
  }
  if {[dict size $clocks] != 1} {
    fail "chain from $input runs on the clocks [dict keys $clocks]"
  } else {
    dict incr chain_clocks [lindex [dict keys $clocks] 0]
  }
  puts "chain $input: $length flops on [dict keys $clocks]"
}
set total [dict size $flops]
set unstitched [llength [lsearch -all [dict values $flops] 0]]
if {$unstitched > 0} {
  fail "$unstitched of $total flops are in no chain"
}
if {$chains < int(ceil($total / 800.0))} {
  fail "$chains chains for $total flops"
}
puts "$total scan flops in $chains chains"
foreach clock [lsort -unique [concat [dict keys $chain_clocks] [dict keys $targets::chains]]] {
  set found [expr {[dict exists $chain_clocks $clock] ? [dict get $chain_clocks $clock] : 0}]
  set expected [expr {[dict exists $targets::chains $clock] ? [dict get $targets::chains $clock] : 0}]
  if {$found != $expected} {
    fail "$found scan chains on $clock, not $expected"
  }
}

# Spare cells, by cluster: the kinds and counts of the specification, every input
# tied within the cluster (scan data, scan enable, clocks and the gate's enable
# aside), every logic output open, the flops behind the cluster's gate and on the
# chains, the gate on its unit's clock and enabled by the first flop, whose D is
# tied low like every other, and every cell fixed.
set spare_kinds {
  flop sg13g2_sdfrbpq_1 4
  gate sg13g2_slgcp_1 1
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  and sg13g2_and2_1 1
  or sg13g2_or2_1 1
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  inv sg13g2_inv_1 2
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  xnor sg13g2_xnor2_1 1
  buf sg13g2_buf_8 1
  diode sg13g2_antennanp 2
}
set spare_masters [dict create tiehi sg13g2_tiehi tielo sg13g2_tielo]
foreach {kind master count} $spare_kinds {
  dict set spare_masters $kind $master
}
set spare_units $targets::spare_clusters
set tie_limit 8
set cluster_rows 4
set cluster_width 40

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)([0-9]*)$} $name -> cluster kind index] || ![dict exists $spare_masters $kind]} {
    fail "spare cell $name is named after no cluster and kind"
    continue
  }
  dict lappend spares $cluster [list $kind $inst]
}

# the driver of a net, through buffers and inverters, with the inversions counted
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $inverted] }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      return [list pin $driver $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inverted]
}

# the tie cell of a spare input: {value cluster}, or empty
proc spare_tie {net} {
  lassign [source_of $net] kind driver inverted
  if {$kind ne "pin" || $inverted} { return "" }
  set inst [$driver getInst]
  if {![regexp {^spare_([a-z]+[0-9]+)_tie(hi|lo)[0-9]+$} [$inst getName] -> cluster value]} { return "" }
  if {[[$inst getMaster] getName] ne "sg13g2_tie$value"} { return "" }
  list $value $cluster
}

set by_unit {}
set centres {}
set spare_boxes {}
set spare_flops 0
foreach cluster [lsort -dictionary [dict keys $spares]] {
  regexp {^([a-z]+)([0-9]+)$} $cluster -> unit number
  dict incr by_unit $unit
  set counts {}
  set gate ""
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach entry [dict get $spares $cluster] {
    lassign $entry kind inst
    dict incr counts $kind
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
      fail "spare $name is a [[$inst getMaster] getName], not a [dict get $spare_masters $kind]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    if {$kind eq "gate"} { set gate $inst }
    set box [$inst getBBox]
    lappend spare_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  foreach {kind master count} $spare_kinds {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      fail "spare cluster $cluster has $found cells of kind $kind, not $count"
    }
  }
  if {[um [expr {$x2 - $x1}]] > $cluster_width || [expr {$y2 - $y1}] > $cluster_rows * [[[lindex [$block getRows] 0] getSite] getHeight]} {
    fail [format "spare cluster %s spreads over %.1f x %.1f um" $cluster [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
  }
  dict set centres $cluster [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

  # pins
  set clock [expr {$unit eq "registers" ? "axi_clk" : "clk"}]
  set loads {hi 0 lo 0}
  foreach entry [dict get $spares $cluster] {
    lassign $entry kind inst
    set name [$inst getName]
    if {$kind eq "flop"} { incr spare_flops }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind in {flop gate tiehi tielo} || $net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          fail "spare output $name/$pin is connected"
        }
        continue
      }
      if {$kind eq "diode"} {
        if {$net ne "NULL"} { fail "spare diode $name is connected" }
        continue
      }
      if {$net eq "NULL"} {
        fail "spare input $name/$pin is open"
        continue
      }
      switch -- $kind/$pin {
        flop/SCD {
          if {![dict exists $flops $name] || ![dict get $flops $name]} {
            fail "spare flop $name is in no chain"
          }
        }
        flop/SCE - gate/SCE {
          if {[lrange [source_of $net] 0 2] ne {port scan_en 0}} {
            fail "spare $name/$pin is not on scan_en"
          }
        }
        flop/CLK {
          lassign [source_of $net] source driver inverted
          if {$source ne "pin" || $inverted || $gate eq "" || [$driver getInst] ne $gate || [[$driver getMTerm] getName] ne "GCLK"} {
            fail "spare flop $name is not clocked by the gate of its cluster"
          }
        }
        gate/CLK {
          if {[clock_root $iterm] ne $clock} {
            fail "spare gate $name is clocked from [clock_root $iterm], not $clock"
          }
        }
        gate/GATE {
          lassign [source_of $net] source driver inverted
          if {$source ne "pin" || $inverted || [[$driver getInst] getName] ne "spare_${cluster}_flop0" ||
              [[$driver getMTerm] getName] ne "Q"} {
            fail "spare gate $name is not enabled by spare_${cluster}_flop0"
          }
        }
        default {
          set value [expr {"$kind/$pin" eq "flop/RESET_B" ? "hi" : "lo"}]
          if {[spare_tie $net] ne [list $value $cluster]} {
            fail "spare input $name/$pin is not tied $value within its cluster"
          } else {
            dict incr loads $value
          }
        }
      }
    }
  }

  # ties as needed, each with at most its limit of loads
  foreach entry [dict get $spares $cluster] {
    lassign $entry kind inst
    if {$kind ni {tiehi tielo}} continue
    set count 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr count }
      }
    }
    if {$count < 1 || $count > $tie_limit} {
      fail "spare tie [$inst getName] holds $count inputs"
    }
  }
  foreach value {hi lo} {
    set ties [expr {[dict exists $counts tie$value] ? [dict get $counts tie$value] : 0}]
    set needed [expr {int(ceil([dict get $loads $value] / double($tie_limit)))}]
    if {$ties != $needed} {
      fail "spare cluster $cluster has $ties tie$value cells for [dict get $loads $value] loads, not $needed"
    }
  }
}


# clusters by unit, one for each lane
set lane_count [llength [lsort -unique [lmap inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} continue
  set lane
}]]]
foreach {unit count} $spare_units {
  set found [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]
  if {$found != $count} {
    fail "$found spare clusters of unit $unit, not $count"
  }
}
foreach unit [dict keys $by_unit] {
  if {![dict exists $spare_units $unit]} {
    fail "spare clusters of an unknown unit $unit"
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $spares lane$lane]} {
    fail "lane $lane has no spare cluster"
  }
}
puts [format "%d spare clusters, %d spare cells, %d spare flops" [dict size $spares] [llength $spare_boxes] $spare_flops]

# Macro channels are the spaces between two macros that face each other across
# less than 100 um, and port rows reach from each core edge to the deepest cell
# of a port net on that side. No spare lies in either.
set channels {}
set gap [expr {round(100 * $units)}]
foreach a $macros {
  foreach b $macros {
    set lower [$a getBBox]
    set upper [$b getBBox]
    if {[$upper yMin] >= [$lower yMax] && [$upper yMin] - [$lower yMax] < $gap &&
        min([$lower xMax], [$upper xMax]) > max([$lower xMin], [$upper xMin])} {
      lappend channels [list [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] \
        [expr {min([$lower xMax], [$upper xMax])}] [$upper yMin]]
    }
    if {[$upper xMin] >= [$lower xMax] && [$upper xMin] - [$lower xMax] < $gap &&
        min([$lower yMax], [$upper yMax]) > max([$lower yMin], [$upper yMin])} {
      lappend channels [list [$lower xMax] [expr {max([$lower yMin], [$upper yMin])}] \
        [$upper xMin] [expr {min([$lower yMax], [$upper yMax])}]]
    }
  }
}
set depth {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set box [[lindex [$net getITerms] 0] getBBox]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin xMin] <= [$die xMin]} {
    dict set depth west [expr {max([dict get $depth west], [$box xMax] - [$core xMin])}]
  } elseif {[$pin xMax] >= [$die xMax]} {
    dict set depth east [expr {max([dict get $depth east], [$core xMax] - [$box xMin])}]
  } elseif {[$pin yMax] >= [$die yMax]} {
    dict set depth north [expr {max([dict get $depth north], [$core yMax] - [$box yMin])}]
  } else {
    dict set depth south [expr {max([dict get $depth south], [$box yMax] - [$core yMin])}]
  }
}
puts [format "port rows reach %.1f um from the west edge, %.1f east, %.1f south, %.1f north" \
  [um [dict get $depth west]] [um [dict get $depth east]] [um [dict get $depth south]] [um [dict get $depth north]]]
foreach entry $spare_boxes {
  lassign $entry name x1 y1 x2 y2
  foreach channel $channels {
    lassign $channel a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      fail [format "spare %s lies in the macro channel (%.1f, %.1f) to (%.1f, %.1f)" $name [um $a1] [um $b1] [um $a2] [um $b2]]
    }
  }
  if {$x1 < [$core xMin] + [dict get $depth west] || $x2 > [$core xMax] - [dict get $depth east] ||
      $y1 < [$core yMin] + [dict get $depth south] || $y2 > [$core yMax] - [dict get $depth north]} {
    fail "spare $name lies in the rows of the port cells"
  }
}

# Reach: the distance from each named cell of a unit to the nearest cluster,
# centre to centre and along the axes, as a wire would run. The limits stand in
# the targets.
set reaches $targets::reaches
proc nearest_cluster {x y centres} {
  set nearest Inf
  dict for {cluster centre} $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  return $nearest
}
set distances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit pattern limit} $reaches {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend distances $unit [nearest_cluster [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $centres]
      break
    }
  }
}
if {[dict size $centres] > 0} {
  foreach {unit pattern limit} $reaches {
    if {![dict exists $distances $unit]} {
      fail "no cells of unit $unit found by name"
      continue
    }
    set sorted [lsort -real [dict get $distances $unit]]
    set worst [um [lindex $sorted end]]
    puts [format "reach %-13s %5d cells, median %.0f um, 95 %% within %.0f um, all within %.0f um (limit %d)" $unit \
      [llength $sorted] [um [lindex $sorted [expr {[llength $sorted] / 2}]]] \
      [um [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]] $worst $limit]
    if {$worst > $limit} {
      fail [format "cells of unit %s lie up to %.0f um from a spare cluster, over %d um" $unit $worst $limit]
    }
  }
}

# the revision's tie cells under their own names, one for each bit and its own net
set revision {}
foreach inst [$block getInsts] {
  if {![regexp {^u_axi_regs\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit value]} continue
  set master [expr {$value eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set loads -1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {[[$inst getMaster] getName] ne $master || $loads != 1} {
    fail "revision tie [$inst getName] is a [[$inst getMaster] getName] with $loads loads"
  }
  dict set revision $bit 1
}
if {[lsort -integer [dict keys $revision]] ne {0 1 2 3 4 5 6 7}} {
  fail "revision tie cells found for bits [lsort -integer [dict keys $revision]], not 0 to 7"
}

# supply on Metal5 and TopMetal1 with the pins on TopMetal1, nothing on TopMetal2
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict incr layers [[$wire getTechLayer] getName] }
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} { fail "$name has no straps on $layer" }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} { fail "$name has straps on $layer" }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has wires on TopMetal2"
        break
      }
    }
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
