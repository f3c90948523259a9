set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the cells of one cluster, in the order in which they are placed
set kinds {
  flop sg13g2_sdfrbpq_1 4
  gate sg13g2_slgcp_1 1
  buf sg13g2_buf_8 1
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  xnor sg13g2_xnor2_1 1
  and sg13g2_and2_1 1
  or sg13g2_or2_1 1
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  diode sg13g2_antennanp 2
}
set tie_limit 8

# Clusters by unit, found by the names that registers, clock gates and tie cells
# keep. The first pattern that matches a cell gives its unit, so the CPICH units
# come before the rest of the writer.
set plan {
  error {^u_error\.} 4 clk
  registers {^u_axi_regs\.} 4 axi_clk
  core {^(u_core_regs\.|cf_rdata)} 3 clk
  scheduler {^u_sched\.} 4 clk
  allocator {^(u_tap_alloc\.|message)} 4 clk
  reduction {^u_reduce\.} 3 clk
  gather {^u_gather\.} 2 clk
  cpich {^u_writer\.u_cpich[01]\.} 2 clk
  writer {^(u_writer\.|u_delay_line\.|beat_)} 3 clk
  chip {^u_chip_buf[01]\.} 2 clk
  bus {^u_sbus\.} 1 clk
}
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  lappend plan lane$lane "^g_lane\\\\?\\\[$lane\\\\?\\\]\\." 1 clk
}
set grid_clusters 6

# a configuration may set other counts by unit, the open area as grid
if {[info exists ::env(SPARE_COUNTS)]} {
  foreach {unit count} $::env(SPARE_COUNTS) {
    if {$unit eq "grid"} {
      set grid_clusters $count
      continue
    }
    set index [lsearch -exact $plan $unit]
    if {$index < 0 || $index % 4 != 0} {
      utl::error FLW 986 "no spare unit $unit in the plan"
    }
    lset plan [expr {$index + 2}] $count
  }
}

# named cells of each unit, as weighted points
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  foreach {unit pattern count clock} $plan {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {double([$master getWidth]) * [$master getHeight]}]]
      break
    }
  }
}

# Weighted k-means, started from the weighted quantiles along the longer side of
# the unit, so that the result does not depend on a seed.
proc centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total 0.0
  foreach point $sorted { set total [expr {$total + [lindex $point 2]}] }
  set centres {}
  set sum 0.0
  set next 0
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 2]}]
    while {$next < $count && $sum >= ($next + 0.5) * $total / $count} {
      lappend centres [lrange $point 0 1]
      incr next
    }
  }
  set members {}
  for {set round 0} {$round < 100} {incr round} {
    set previous $members
    set members {}
    set sums {}
    foreach point $points {
      lassign $point x y weight
      set best 0
      set nearest Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
      }
      lappend members $best
      dict lappend sums $best $point
    }
    if {$members eq $previous} break
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $sums $index]} continue
      set weight 0.0
      set sx 0.0
      set sy 0.0
      foreach point [dict get $sums $index] {
        lassign $point x y w
        set weight [expr {$weight + $w}]
        set sx [expr {$sx + $w * $x}]
        set sy [expr {$sy + $w * $y}]
      }
      lset centres $index [list [expr {round($sx / $weight)}] [expr {round($sy / $weight)}]]
    }
  }
  return $centres
}

# The free row space: every row less the fixed cells, the blockages (the soft
# ones keep the delay-line channels) and a band of nine rows along each edge of
# the core, where the port buffers are placed later, up to eight rows deep.
set core [$block getCoreArea]
set band [expr {9 * $row_height}]
set low_x [expr {[$core xMin] + $band}]
set high_x [expr {[$core xMax] - $band}]
set low_y [expr {[$core yMin] + $band}]
set high_y [expr {[$core yMax] - $band}]
set segments {}
set orients {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  dict set orients [$box yMin] [$placement_row getOrient]
  if {[$box yMin] < $low_y || [$box yMax] > $high_y} continue
  set x1 [expr {max([$box xMin], $low_x)}]
  set x2 [expr {min([$box xMax], $high_x)}]
  if {$x2 > $x1} {
    dict lappend segments [$box yMin] [list $x1 $x2]
  }
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {intervals x1 x2} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend result $interval
      continue
    }
    if {$x1 > $a} { lappend result [list $a $x1] }
    if {$x2 < $b} { lappend result [list $x2 $b] }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} { lappend result [list $a $b] }
    }
  }
  return $result
}

set free {}
dict for {y intervals} $segments {
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} {
      set intervals [subtract $intervals $x1 $x2]
    }
  }
  dict set free $y $intervals
}

# A cluster takes four rows, two flops wide. The legal place nearest to the
# centre is searched over every run of four rows that lie next to each other.
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
set shape [dict create origin [$core xMin] site $site_width row $row_height rows 4 \
  width [expr {2 * $flop_width}]]

proc nearest_place {free shape x y} {
  dict with shape {}
  set levels [lsort -integer [dict keys $free]]
  set best ""
  for {set first 0} {$first + $rows <= [llength $levels]} {incr first} {
    set bottom [lindex $levels $first]
    if {[lindex $levels [expr {$first + $rows - 1}]] != $bottom + ($rows - 1) * $row} continue
    set dy [expr {abs($bottom + $rows * $row / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set room [dict get $free $bottom]
    for {set level 1} {$level < $rows} {incr level} {
      set room [intersect $room [dict get $free [lindex $levels [expr {$first + $level}]]]]
    }
    foreach interval $room {
      lassign $interval a b
      set low [expr {$origin + int(ceil(($a - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($b - $width - $origin) / double($site))) * $site}]
      if {$high < $low} continue
      set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
      set left [expr {max($low, min($high, $want))}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left $bottom]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 [format "no free place for a spare cluster near (%.2f, %.2f)" $x $y]
  }
  lrange $best 1 2
}

proc take {free shape left bottom} {
  dict with shape {}
  for {set level 0} {$level < $rows} {incr level} {
    set y [expr {$bottom + $level * $row}]
    dict set free $y [subtract [dict get $free $y] $left [expr {$left + $width}]]
  }
  return $free
}

proc centre_of {cluster shape} {
  lassign $cluster - - left bottom
  list [expr {$left + [dict get $shape width] / 2}] [expr {$bottom + [dict get $shape rows] * [dict get $shape row] / 2}]
}

# clusters of the units
set clusters {}
foreach {unit pattern count clock} $plan {
  if {![dict exists $points $unit]} {
    utl::error FLW 980 "no placed cells of unit $unit"
  }
  set index [expr {[string match lane* $unit] ? "" : 0}]
  foreach centre [centres [dict get $points $unit] $count] {
    lassign [nearest_place $free $shape {*}$centre] left bottom
    set free [take $free $shape $left $bottom]
    lappend clusters [list $unit$index $clock $left $bottom]
    utl::info FLW 983 [format "spare cluster %s at (%.2f, %.2f) um, %.1f um from the centre of its cells" $unit$index \
      [expr {$left / double($units)}] [expr {$bottom / double($units)}] \
      [expr {(abs($left + [dict get $shape width] / 2 - [lindex $centre 0]) + \
        abs($bottom + [dict get $shape rows] * $row_height / 2 - [lindex $centre 1])) / double($units)}]]
    if {$index ne ""} { incr index }
  }
}

# The rest go where the standard-cell area lies farthest from any cluster, one at
# a time, taken from a grid of 20 um over the free rows.
set step [expr {20 * $units}]
set candidates {}
set levels [lsort -integer [dict keys $free]]
foreach y $levels {
  if {($y - [lindex $levels 0]) % $step >= $row_height} continue
  foreach interval [dict get $free $y] {
    lassign $interval a b
    for {set x [expr {($a / $step + 1) * $step}]} {$x < $b} {incr x $step} {
      set nearest Inf
      foreach cluster $clusters {
        lassign [centre_of $cluster $shape] cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      lappend candidates [list $x $y $nearest]
    }
  }
}
for {set index 0} {$index <= $grid_clusters} {incr index} {
  set farthest ""
  foreach candidate $candidates {
    if {$farthest eq "" || [lindex $candidate 2] > [lindex $farthest 2]} {
      set farthest $candidate
    }
  }
  if {$index == $grid_clusters} break
  lassign [nearest_place $free $shape {*}[lrange $farthest 0 1]] left bottom
  set free [take $free $shape $left $bottom]
  lappend clusters [list grid$index clk $left $bottom]
  lassign [centre_of [lindex $clusters end] $shape] cx cy
  set candidates [lmap candidate $candidates {
    lassign $candidate x y nearest
    list $x $y [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }]
  utl::info FLW 983 [format "spare cluster grid%d at (%.2f, %.2f) um, where the nearest cluster was %.1f um away" $index \
    [expr {$left / double($units)}] [expr {$bottom / double($units)}] [expr {[lindex $farthest 2] / double($units)}]]
}
utl::info FLW 985 [format "every free grid point lies within %.1f um of a spare cluster" [expr {[lindex $farthest 2] / double($units)}]]

# Each cluster's cells are packed first fit into its rows, the flops two to a
# row. Reset pins are tied high and every other input low, but for the scan
# data, scan enable, clock and enable pins. The gate takes the unit's clock and
# the flops take the gate's.
#
# The gate's enable comes from the first flop of its cluster, not from a tie
# cell. With a constant enable and scan_en held low, timing sees no clock at the
# flops in the functional mode and reports them unclocked. Since every D is tied
# low, the gate opens after power-up for one edge at most, which loads 0.
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach cluster $clusters {
  lassign $cluster name clock left bottom
  set cells {}
  foreach {kind master number} $kinds {
    for {set index 0} {$index < $number} {incr index} {
      set label [expr {$kind eq "gate" ? "gate" : "$kind$index"}]
      lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$label]
    }
  }
  set clock_net [odb::dbNet_create $block spare_${name}_clock]
  $clock_net setSigType CLOCK
  [[$block findInst spare_${name}_gate] findITerm GCLK] connect $clock_net
  set enable_net [odb::dbNet_create $block spare_${name}_enable]
  [[$block findInst spare_${name}_flop0] findITerm Q] connect $enable_net
  set loads {hi {} lo {}}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch -- [$master getName]/[$mterm getName] {
        sg13g2_sdfrbpq_1/SCD {}
        sg13g2_sdfrbpq_1/SCE - sg13g2_slgcp_1/SCE { $iterm connect $scan_enable }
        sg13g2_sdfrbpq_1/CLK { $iterm connect $clock_net }
        sg13g2_slgcp_1/CLK { $iterm connect [[$block findBTerm $clock] getNet] }
        sg13g2_slgcp_1/GATE { $iterm connect $enable_net }
        sg13g2_sdfrbpq_1/RESET_B { dict lappend loads hi $iterm }
        default { dict lappend loads lo $iterm }
      }
    }
  }

  # each tie cell an equal share of its loads, at most eight
  foreach {value master pin level} {hi sg13g2_tiehi L_HI high lo sg13g2_tielo L_LO low} {
    set pins [dict get $loads $value]
    set ties [expr {int(ceil([llength $pins] / double($tie_limit)))}]
    set share [expr {int(ceil([llength $pins] / double($ties)))}]
    for {set index 0} {$index < $ties} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie$value$index]
      set net [odb::dbNet_create $block spare_${name}_$level$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
    }
  }

  # Logic, ties and diodes are kept from every repair. The flops and the gate
  # are not, since the tree builder stops at such a sink; their place holds them.
  set filled [lrepeat [dict get $shape rows] 0]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    for {set level 0} {$level < [dict get $shape rows] && [lindex $filled $level] + $width > [dict get $shape width]} {incr level} {}
    if {$level == [dict get $shape rows]} {
      utl::error FLW 982 "the cells of spare cluster $name do not fit into its rows"
    }
    set y [expr {$bottom + $level * $row_height}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$left + [lindex $filled $level]}] $y
    $inst setPlacementStatus FIRM
    lset filled $level [expr {[lindex $filled $level] + $width}]
    if {![regexp {^sg13g2_(sdfrbpq|slgcp)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr count [llength $cells]
}
global_connect
utl::info FLW 984 "[llength $clusters] spare clusters placed and fixed, $count cells"

# chains, the spare flops among them
source [file join [file dirname [info script]] scan_stitch.tcl]
