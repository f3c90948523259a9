read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows as boxes, for the free area of each region
set rows {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Regions of the floorplan by their boxes, and the south-west units' corner:
# west of the gather band's east edge and below the delay line's keep-out.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict exists $regions gather]} {
  puts "FAIL no gather region"
  exit 1
}
set gather_east [tcl::mathfunc::max {*}[lmap box [dict get $regions gather] { lindex $box 2 }]]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set keepout [expr {round($::env(MACRO_KEEPOUT) * $units)}]
dict set regions south_west [list [list [$core xMin] [$core yMin] $gather_east [expr {$stack_bottom - $keepout}]]]

# standard cells by the region that holds their centre
set free {}
set used {}
dict for {name boxes} $regions {
  set area 0.0
  foreach box $boxes {
    foreach row $rows {
      set area [expr {$area + [overlap $box $row]}]
    }
  }
  dict set free $name $area
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
}

set square [expr {double($units) * $units}]
puts [format "%-12s %12s %12s %8s" region cells_um2 rows_um2 density]
foreach name [lsort -dictionary [dict keys $regions]] {
  set rows_area [dict get $free $name]
  if {$rows_area <= 0} {
    puts "FAIL region $name has no rows"
    exit 1
  }
  puts [format "%-12s %12.0f %12.0f %7.1f%%" $name [expr {[dict get $used $name] / $square}] [expr {$rows_area / $square}] \
    [expr {100.0 * [dict get $used $name] / $rows_area}]]
}
