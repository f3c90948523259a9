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

  # Global placement keeps out of the channel, whose rows are left to the capture
  # flops, the tie cells of the macro pins, the write data buffers and repair
  # (pin_cells.tcl places them once the rows are cut).
  set rows_top [snap [expr {$upper_y - $keepout}] $bottom $row]
  set rows_bottom [snap [expr {$lower_y + $bank_height + $keepout + $row - 1e-3}] $bottom $row]
  create_blockage -region [list $left $rows_bottom [expr {$left + $bank_width}] $rows_top] -soft
  set y [expr {$lower_y - $keepout}]
}

# The margin west of the delay line is the one way north past the macros on that
# side, and the write data took it to reach the channels. It is closed to the
# vertical layers, so that every wire enters its channel at the mouth.
set tech [ord::get_db_tech]
foreach layer {Metal2 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [[$block getDieArea] xMin] [expr {round($y * $units)}] \
    [expr {round($left * $units)}] [expr {round($stack_top * $units)}]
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
