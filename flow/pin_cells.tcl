set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set top [expr {[$core yMax] / double($units)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
set keepout $::env(MACRO_KEEPOUT)

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# the macros as placed, delay-line banks from north to south
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend banks [list [[$inst getBBox] yMax] [$inst getName]] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend buffers [$inst getName] }
  }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($units)}]
set stack_top [expr {min($top, [[[$block findInst [lindex $banks 0]] getBBox] yMax] / double($units) + $keepout)}]
set stack_bottom [expr {[[[$block findInst [lindex $banks end]] getBBox] yMin] / double($units) - $keepout}]

set row_orients {}
foreach placement_row [$block getRows] {
  dict set row_orients [lindex [$placement_row getOrigin] 1] [$placement_row getOrient]
}

# The write data goes to all eight banks. Each pair takes a bit through one buffer
# in the middle of its channel, so that one wire a bit enters the channel, not one
# for each macro.
set pair 0
foreach {upper lower} $banks {
  set channel_top [expr {[[[$block findInst $upper] getBBox] yMin] / double($units)}]
  set channel_bottom [expr {[[[$block findInst $lower] getBBox] yMax] / double($units)}]
  set y [snap [expr {($channel_top + $channel_bottom) / 2}] $bottom $row]
  foreach iterm [[$block findInst $upper] getITerms] {
    if {![regexp {^A_DIN\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] write_data_buffer_${pair}_$bit]
    set channel_net [odb::dbNet_create $block write_data_channel_${pair}_$bit]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm X] connect $channel_net
    foreach macro [list $upper $lower] {
      set load [[$block findInst $macro] findITerm A_DIN\[$bit\]]
      $load disconnect
      $load connect $channel_net
    }
    set box [$iterm getBBox]
    set x [snap [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2.0 / $units}] $left $site]
    $buffer setOrient [dict get $row_orients [expr {round($y * $units)}]]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
  }
  incr pair
}

# The kit's memories have over 200 pins held at a constant, and the floorplan gives
# each its own tie cell, which global placement puts outside the channel, so that
# these wires crowd its mouth. Up to 8 neighbouring pins of one value share a tie
# cell instead, which is placed beside them with the capture flops.
proc share_ties {block inst} {
  set pins {}
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set master [[[$driver getInst] getMaster] getName]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* $master]} {
        set box [$iterm getBBox]
        lappend pins [list $master [expr {([$box xMin] + [$box xMax]) / 2}] $iterm $driver]
        dict set ties [[$driver getInst] getName] 1
      }
    }
  }
  set shared {}
  foreach master {sg13g2_tielo sg13g2_tiehi} {
    set run [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $master]]
    for {set first 0} {$first < [llength $run]} {incr first 8} {
      set group [lrange $run $first [expr {$first + 7}]]
      set driver [lindex $group 0 3]
      set net [$driver getNet]
      set x 0
      foreach member $group {
        lassign $member - pin_x iterm
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        incr x $pin_x
      }
      lappend shared [list [expr {$x / double([llength $group])}] [$driver getInst]]
      dict unset ties [[$driver getInst] getName]
    }
  }
  foreach name [dict keys $ties] {
    set tie [$block findInst $name]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
        set net [$iterm getNet]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        break
      }
    }
  }
  utl::info FLW 915 "[$inst getName]: [llength $pins] constant pins share [llength $shared] tie cells"
  return $shared
}

# The read data leaves the macros late in the cycle, so each capture flop is put
# right beside its pin, in the rows next to the keep-out, and held there. Where
# the rows are cut or blocked under a pin, as where chip buffer 0 overhangs the
# delay line, the flop goes to the nearest free piece of its row.
set pieces {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  dict lappend pieces [$box yMin] [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
}

proc onto_row {pieces blocked units y x width height} {
  set nearest $x
  set distance inf
  foreach piece [dict get $pieces [expr {round($y * $units)}]] {
    lassign $piece x1 x2
    set at [expr {min(max($x, $x1), $x2 - $width)}]
    set free 1
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$at < $bx2 - 1e-3 && $at + $width > $bx1 + 1e-3 && $y < $by2 - 1e-3 && $y + $height > $by1 + 1e-3} {
        set free 0
      }
    }
    if {$free && abs($at - $x) < $distance} {
      set distance [expr {abs($at - $x)}]
      set nearest $at
    }
  }
  return $nearest
}

set bank_captures {}
foreach name [concat $banks $buffers] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set captures {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set pin [$iterm getBBox]
    lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}] [[lindex $loads 0] getInst]]
  }
  set cells $captures
  if {$name in $banks} {
    foreach tie [share_ties $block $inst] {
      lappend cells [list [expr {[lindex $tie 0] / $units}] [lindex $tie 1]]
    }
  }
  if {[$inst getOrient] eq "R0"} {
    set first [expr {[snap [expr {[$box yMin] / double($units) - $keepout}] $bottom $row] - $row}]
    set step [expr {-$row}]
  } else {
    set first [expr {[snap [expr {[$box yMax] / double($units) + $keepout + $row - 1e-3}] $bottom $row]}]
    set step $row
  }
  set free {}
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell pin_x flop
    set flop_width [expr {[[$flop getMaster] getWidth] / double($units)}]
    set x [snap [expr {min($pin_x - $flop_width / 2, $right - $flop_width)}] $left $site]
    set x [onto_row $pieces $blocked $units $first $x $flop_width $row]
    for {set level 0} {[dict exists $free $level] && [dict get $free $level] > $x + 1e-3} {incr level} {}
    set y [expr {$first + $level * $step}]
    dict set free $level [expr {$x + $flop_width}]
    $flop setOrient [dict get $row_orients [expr {round($y * $units)}]]
    $flop setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $flop setPlacementStatus FIRM
    if {$name in $banks && [lsearch -exact -index 1 $captures $flop] >= 0} {
      lappend bank_captures [$flop getName]
    }
  }
  utl::info FLW 913 "$name: [llength $captures] capture flops placed at the pins, [dict size $free] rows"
}

# The gather takes the read data of every bank. Bit i of all eight banks leaves at the
# same x, so the placer would put its multiplexer south of the delay line, where its
# wires could reach it only round the macros. The gather registers and the logic in
# front of them are therefore held to a band along the east side of the delay line,
# which the channels open into. The band takes their area at half of its rows.
set gather {}
foreach end [get_fanout -from [get_pins -of_objects [get_cells $bank_captures] -filter "name == Q"] -endpoints_only -flat] {
  set cell [get_cells -of_objects $end]
  if {[get_full_name $cell] ni $bank_captures} {
    dict set gather [get_full_name $cell] 1
  }
}
set registers [dict size $gather]
foreach cell [get_fanin -to [get_pins -of_objects [get_cells [dict keys $gather]] -filter "name == D"] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![$inst isFixed] && ![string match sg13g2_sdf* $master] && ![string match sg13g2_*lgcp* $master]} {
    dict set gather [get_full_name $cell] 1
  }
}
set area 0.0
foreach name [dict keys $gather] {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
set band [expr {ceil($area / (0.5 * ($stack_top - $stack_bottom)) / $site) * $site}]
set band_left [expr {$left + $bank_width + $keepout}]
set region [odb::dbRegion_create $block gather]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_left * $units)}] [expr {round($stack_bottom * $units)}] \
  [expr {round(($band_left + $band) * $units)}] [expr {round($stack_top * $units)}]
foreach name [dict keys $gather] {
  $region addInst [$block findInst $name]
}
utl::info FLW 914 "$registers gather registers and [expr {[dict size $gather] - $registers}] cells of their logic held to a band of [format %.2f $band] um east of the delay line"

# areas of the lanes and the spine
source [file join [file dirname [info script]] lanes.tcl]
