set block [ord::get_db_block]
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

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# signal nets on the pins of the given macros, tie-offs left out
proc pin_nets {block names} {
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict size $nets
}

set banks [macros_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
set buffers [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  utl::error FLW 910 "expected 8 delay-line and 2 chip-buffer macros, found [llength $banks] and [llength $buffers]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]
set buffer_master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($units)}]
set buffer_height [expr {[$buffer_master getHeight] / double($units)}]

# chip buffer of each carrier, by the despreader address that it takes
set by_carrier {}
foreach carrier {0 1} {
  set registers [get_cells -of_objects [get_fanout -from [get_ports desp${carrier}_rd_addr[0]] -endpoints_only -flat]]
  set ends [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] -endpoints_only -flat]
  set macro [get_cells -quiet -of_objects $ends -filter "ref_name == [$buffer_master getName]"]
  if {[llength $macro] != 1} {
    utl::error FLW 911 "no chip buffer found behind desp${carrier}_rd_addr"
  }
  lappend by_carrier [get_full_name $macro]
}

# chip buffers along the north edge, R0 so that their pins face south, flush east,
# with a gap for the despreader pins, three Metal2 tracks apart
set despreader_pins [llength [get_ports desp*]]
set pin_pitch [expr {3 * [[[ord::get_db_tech] findLayer Metal2] getPitch] / double($units)}]
set gap [expr {$despreader_pins * $pin_pitch + 2 * $keepout}]
set buffer_y [snap [expr {$top - $buffer_height}] $bottom $row]
set east_x [snap [expr {$right - $buffer_width}] $left $site]
set west_x [snap [expr {$east_x - $gap - $buffer_width}] $left $site]
place_macro -macro_name [lindex $by_carrier 1] -location [list $east_x $buffer_y] -orientation R0 -exact
place_macro -macro_name [lindex $by_carrier 0] -location [list $west_x $buffer_y] -orientation R0 -exact

# When the north edge cannot hold the delay line beside both chip buffers, the delay
# line starts below the capture rows of chip buffer 0. The corner west of that buffer
# then opens only through a slit beside it, so it is kept free of cells.
set stack_top $top
if {$west_x < $left + $bank_width + $keepout} {
  set stack_top [expr {$buffer_y - 2 * $keepout - 2 * $row}]
  create_blockage -region [list $left [expr {$stack_top + $keepout}] [expr {$west_x - $keepout}] $top]
}

# Each delay-line pair shares one channel for its capture flops: the upper macro is R0
# with its pins on the south edge, the lower one MX with its pins on the north edge.
# Every net of the pair leaves the channel at its east end, on Metal3 and Metal5, so
# the channel is sized for all of them on half of those tracks.
set track [expr {[[[ord::get_db_tech] findLayer Metal3] getPitch] / double($units)}]
set y $stack_top
foreach {upper lower} $banks {
  set nets [pin_nets $block [list $upper $lower]]
  set channel [expr {max($nets * $track / (2 * 0.5), 2 * $keepout + 4 * $row)}]
  set channel [expr {ceil($channel / $row) * $row}]
  set upper_y [snap [expr {$y - $bank_height}] $bottom $row]
  set lower_y [snap [expr {$upper_y - $channel - $bank_height}] $bottom $row]
  place_macro -macro_name $upper -location [list $left $upper_y] -orientation R0 -exact
  place_macro -macro_name $lower -location [list $left $lower_y] -orientation MX -exact
  utl::info FLW 912 "delay-line pair $upper, $lower: $nets nets, channel [format %.2f $channel] um"

  # The channel holds the capture flops in two rows along each pin edge and no other
  # cells. Those rows are blocked for global placement alone, so that repair can still
  # put buffers beside the macro pins.
  set rows_top [snap [expr {$upper_y - $keepout}] $bottom $row]
  set rows_bottom [snap [expr {$lower_y + $bank_height + $keepout + $row - 1e-3}] $bottom $row]
  create_blockage -region [list $left [expr {$rows_top - 2 * $row}] [expr {$left + $bank_width}] $rows_top] -soft
  create_blockage -region [list $left $rows_bottom [expr {$left + $bank_width}] [expr {$rows_bottom + 2 * $row}]] -soft
  if {$rows_top - 2 * $row > $rows_bottom + 2 * $row} {
    create_blockage -region [list $left [expr {$rows_bottom + 2 * $row}] [expr {$left + $bank_width}] [expr {$rows_top - 2 * $row}]]
  }
  set y [expr {$lower_y - $keepout}]
}

# keep-outs on every side that faces the core
foreach name [concat $banks $buffers] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max($left, [$box xMin] / double($units) - $keepout)}]
  set y1 [expr {max($bottom, [$box yMin] / double($units) - $keepout)}]
  set x2 [expr {min($right, [$box xMax] / double($units) + $keepout)}]
  set y2 [expr {min($top, [$box yMax] / double($units) + $keepout)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst $name
}

# The read data leaves the macros late in the cycle, so each capture flop is put
# right beside its pin, in the rows next to the keep-out, and held there.
set bank_captures {}
set row_orients {}
foreach placement_row [$block getRows] {
  dict set row_orients [lindex [$placement_row getOrigin] 1] [$placement_row getOrient]
}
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
  if {[$inst getOrient] eq "R0"} {
    set first [expr {[snap [expr {[$box yMin] / double($units) - $keepout}] $bottom $row] - $row}]
    set step [expr {-$row}]
  } else {
    set first [expr {[snap [expr {[$box yMax] / double($units) + $keepout + $row - 1e-3}] $bottom $row]}]
    set step $row
  }
  set free {}
  foreach capture [lsort -real -index 0 $captures] {
    lassign $capture pin_x flop
    set flop_width [expr {[[$flop getMaster] getWidth] / double($units)}]
    set x [snap [expr {min($pin_x - $flop_width / 2, $right - $flop_width)}] $left $site]
    for {set level 0} {[dict exists $free $level] && [dict get $free $level] > $x + 1e-3} {incr level} {}
    set y [expr {$first + $level * $step}]
    dict set free $level [expr {$x + $flop_width}]
    $flop setOrient [dict get $row_orients [expr {round($y * $units)}]]
    $flop setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $flop setPlacementStatus FIRM
    if {$name in $banks} {
      lappend bank_captures [$flop getName]
    }
  }
  utl::info FLW 913 "$name: [llength $captures] capture flops placed at the pins"
}

# The gather takes the read data of every bank. Its registers, the first ones behind
# the capture flops, are held to a band along the east side of the delay line, so that
# the channels open straight into it. The band takes their area at a quarter of its rows.
set gather {}
foreach end [get_fanout -from [get_pins -of_objects [get_cells $bank_captures] -filter "name == Q"] -endpoints_only -flat] {
  set cell [get_cells -of_objects $end]
  if {[get_full_name $cell] ni $bank_captures} {
    dict set gather [get_full_name $cell] 1
  }
}
set area 0.0
foreach name [dict keys $gather] {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
set stack_bottom [expr {$lower_y - $keepout}]
set band [expr {ceil($area / (0.25 * ($stack_top - $stack_bottom)) / $site) * $site}]
set band_left [expr {$left + $bank_width + $keepout}]
set region [odb::dbRegion_create $block gather]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_left * $units)}] [expr {round($stack_bottom * $units)}] \
  [expr {round(($band_left + $band) * $units)}] [expr {round($stack_top * $units)}]
foreach name [dict keys $gather] {
  $region addInst [$block findInst $name]
}
utl::info FLW 914 "[dict size $gather] gather registers held to a band of [format %.2f $band] um east of the delay line"
