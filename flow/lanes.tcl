set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc cell_area {inst units} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($units) / $units}
}

proc free_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$inst isFixed] && [$inst getGroup] eq "NULL" && [$inst getRegion] eq "NULL" &&
    ![regexp {^sg13g2_(sdf|df|tie|slgcp|lgcp)} [$master getName]]}
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc input_pins {insts} {
  get_pins -of_objects [lmap inst $insts { sta::db_inst_to_sta $inst }] -filter "direction == input"
}

proc output_pins {insts} {
  get_pins -of_objects [lmap inst $insts { sta::db_inst_to_sta $inst }] -filter "direction == output"
}

# registers, clock gates and tie cells of each lane and of the reduction and error units, by their names
set lanes {}
set spine {reduce {} error {}}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  } elseif {[regexp {^u_(reduce|error)\.} [$inst getName] -> unit]} {
    dict lappend spine $unit $inst
  }
}
set count [dict size $lanes]
if {$count < 2 || [llength [dict get $spine reduce]] == 0 || [llength [dict get $spine error]] == 0} {
  utl::error FLW 950 "found $count lanes, [llength [dict get $spine reduce]] reduction and [llength [dict get $spine error]] error cells by name"
}

# The logic keeps no hierarchy in its names. A logic cell joins a lane when it lies
# in the fan-in or the fan-out of that lane's cells and of no other lane's. Cells
# that serve several lanes, such as the adder tree and the decoding of the
# scheduler's controls, stay free of the lanes.
set touched {}
dict for {lane insts} $lanes {
  foreach inst [db_insts [concat [get_fanin -to [input_pins $insts] -flat -only_cells] \
      [get_fanout -from [output_pins $insts] -flat -only_cells]]] {
    dict set touched $inst $lane 1
  }
}
set shared 0
set assigned {}
dict for {inst by_lane} $touched {
  if {![free_logic $inst]} continue
  if {[dict size $by_lane] == 1} {
    dict lappend lanes [dict keys $by_lane] $inst
    dict set assigned $inst 1
  } else {
    incr shared
  }
}

# The reduction and the error unit take the rest of the fan-in of their registers,
# the adder tree among it, but no cell that also feeds another unit.
set named {}
foreach inst [concat {*}[dict values $spine]] {
  dict set named $inst 1
}
set others {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^g_lane\\?\[} [$inst getName]] && ![dict exists $named $inst] && ![[$inst getMaster] isBlock]} {
    lappend others $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend others $inst
  }
}
set elsewhere $assigned
foreach inst [db_insts [get_fanin -to [concat [input_pins $others] [all_outputs]] -flat -only_cells]] {
  dict set elsewhere $inst 1
}
foreach unit {error reduce} {
  foreach inst [db_insts [get_fanin -to [input_pins [dict get $spine $unit]] -flat -only_cells]] {
    if {[free_logic $inst] && ![dict exists $elsewhere $inst]} {
      dict lappend spine $unit $inst
      dict set elsewhere $inst 1
    }
  }
}

proc total_area {insts units} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst $units]}]
  }
  return $area
}

# The lanes stand east of the gather band in two rows (of eight at 16 lanes), with the spine
# between the rows, below the capture rows of the chip buffers and above the
# searcher bus corridor. During global placement the areas keep out every other
# cell, so each lane is cut into bands of rows with one free row between them, where
# the logic that serves several lanes can stand next to it.
set gather [lindex [[$block findRegion gather] getBoundaries] 0]
set west [expr {$left + ceil(([$gather xMax] / double($units) - $left) / $site - 1e-6) * $site}]
set north [expr {[$core yMax] / double($units)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMin] > [$gather xMax]} {
    set north [expr {min($north, [$box yMin] / double($units))}]
  }
}
set north [expr {[snap $north $bottom $row] - $::env(LANE_NORTH_ROWS) * $row}]
set south [expr {$bottom + $::env(LANE_SOUTH_ROWS) * $row}]
set levels $::env(LANE_ROWS)
set columns [expr {int(ceil($count / double($levels)))}]
set reduce_area [total_area [dict get $spine reduce] $units]
set error_area [total_area [dict get $spine error] $units]
set spine_area [expr {$reduce_area + $error_area}]
set spine_height [expr {ceil($spine_area / $::env(SPINE_DENSITY) / ($right - $west) / $row) * $row}]
set width [snap [expr {($right - $west) / $columns}] 0 $site]
set rows [expr {int(floor(($north - $south - $spine_height - 2 * $row) / $levels / $row + 1e-6))}]
set height [expr {$rows * $row}]
set spine_bottom [expr {$south + $levels / 2 * $height + $row}]
set band $::env(LANE_BAND_ROWS)

proc fence {block units name boxes insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

foreach lane [lsort -integer [dict keys $lanes]] {
  set insts [dict get $lanes $lane]
  set x1 [expr {$west + ($lane % $columns) * $width}]
  set x2 [expr {$lane % $columns == $columns - 1 ? $right : $x1 + $width}]
  set level [expr {$lane / $columns}]
  if {$level < $levels / 2} {
    set y1 [expr {$spine_bottom + $spine_height + $row + ($levels / 2 - 1 - $level) * $height}]
  } else {
    set y1 [expr {$south + ($levels - 1 - $level) * $height}]
  }
  set boxes {}
  set placeable 0.0
  for {set first 0} {$first < $rows} {incr first [expr {$band + 1}]} {
    set last [expr {min($rows, $first + $band)}]
    lappend boxes [list $x1 [expr {$y1 + $first * $row}] $x2 [expr {$y1 + $last * $row}]]
    set placeable [expr {$placeable + ($x2 - $x1) * ($last - $first) * $row}]
  }
  fence $block $units lane_$lane $boxes $insts
  set area [total_area $insts $units]
  utl::info FLW 951 [format "lane %d: %d cells, %.0f um2 in %.2f x %.2f um at (%.2f, %.2f), %d bands, %.1f %% full" $lane \
    [llength $insts] $area [expr {$x2 - $x1}] $height $x1 $y1 [llength $boxes] [expr {100 * $area / $placeable}]]
}

# the error unit at the middle of the spine, the reduction either side of it
set error_width [expr {ceil($error_area / $::env(SPINE_DENSITY) / $spine_height / $site) * $site}]
set error_west [snap [expr {($west + $right - $error_width) / 2}] $left $site]
set error_east [expr {$error_west + $error_width}]
set spine_top [expr {$spine_bottom + $spine_height}]
fence $block $units error [list [list $error_west $spine_bottom $error_east $spine_top]] [dict get $spine error]
fence $block $units reduction [list [list $west $spine_bottom $error_west $spine_top] \
  [list $error_east $spine_bottom $right $spine_top]] [dict get $spine reduce]
utl::info FLW 952 [format "spine: reduction %d cells, %.0f um2, error %d cells, %.0f um2, in %.2f x %.2f um at (%.2f, %.2f), error from x %.2f to %.2f" \
  [llength [dict get $spine reduce]] $reduce_area [llength [dict get $spine error]] $error_area \
  [expr {$right - $west}] $spine_height $west $spine_bottom $error_west $error_east]
utl::info FLW 953 "$shared logic cells serve several lanes and stay free"

# Where the settings give an area for the tap allocator (x1 y1 x2 y2 in um), its
# registers and clock gates are held to it during global placement as well, and
# released with the lanes. The logic between them follows by its wires.
if {[info exists ::env(ALLOCATOR_AREA)] && $::env(ALLOCATOR_AREA) ne ""} {
  if {[llength $::env(ALLOCATOR_AREA)] != 4} {
    utl::error FLW 956 "ALLOCATOR_AREA wants x1 y1 x2 y2 in um, not '$::env(ALLOCATOR_AREA)'"
  }
  lassign $::env(ALLOCATOR_AREA) x1 y1 x2 y2
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tap_alloc\.} [$inst getName]] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    utl::error FLW 957 "no cell of the tap allocator found by name"
  }
  fence $block $units allocator [list [list $x1 $y1 $x2 $y2]] $insts
  set area [total_area $insts $units]
  utl::info FLW 958 [format "tap allocator: %d cells, %.0f um2 in %.2f x %.2f um at (%.2f, %.2f), %.1f %% full" \
    [llength $insts] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 [expr {100 * $area / ($x2 - $x1) / ($y2 - $y1)}]]
}
