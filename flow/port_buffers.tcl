set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set master [$db findMaster sg13g2_buf_2]

set row_orients {}
foreach placement_row [$block getRows] {
  dict set row_orients [lindex [$placement_row getOrigin] 1] [$placement_row getOrient]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# A port's first cell stands beside its pin and stays there, so that the port net is
# one cell pin and a short wire. A timing model lumps the whole port net into the
# pin's capacitance, which the driver of the chip then sees in full; with a long
# wire behind the pin that made the model's hold up to 42 ps optimistic. The clock
# ports are left to the tree builder, whose root buffers are placed at the pins.
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  if {[llength [$net getITerms]] == 0} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$pin xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$pin yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  dict lappend ports $edge [list $x $y $bterm]
}

# free sites by row, each row as its segments less the fixed cells in it
set segments {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The free place nearest to a pin, searched over the rows next to its edge: at the
# pin's own x or beside a cell already placed.
proc nearest_free {segments taken core row site edge x y width} {
  set best ""
  foreach {row_y segments} $segments {
    switch $edge {
      south { set depth [expr {$row_y - [$core yMin]}] }
      north { set depth [expr {[$core yMax] - $row_y - $row}] }
      default { set depth [expr {abs($row_y + $row / 2 - $y)}] }
    }
    if {$depth > 8 * $row} continue
    set cells [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set target [expr {$edge eq "west" ? [$core xMin] : $edge eq "east" ? [$core xMax] - $width : $x - $width / 2}]
    set candidates [list $target]
    foreach cell $cells {
      lappend candidates [lindex $cell 1] [expr {[lindex $cell 0] - $width}]
    }
    foreach segment $segments {
      lassign $segment low high
      foreach candidate $candidates {
        set candidate [expr {$low + round(($candidate - $low) / double($site)) * $site}]
        set candidate [expr {max($low, min($high - $width, $candidate))}]
        if {$candidate < $low} continue
        set overlap 0
        foreach cell $cells {
          if {$candidate < [lindex $cell 1] && [lindex $cell 0] < $candidate + $width} {
            set overlap 1
            break
          }
        }
        if {$overlap} continue
        set cost [expr {abs($candidate + $width / 2 - $x) + abs($row_y + $row / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $row_y]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no free site near the pin at ($x, $y)"
  }
  lrange $best 1 2
}

set placed 0
set tied 0
dict for {edge entries} $ports {
  foreach entry [lsort -integer -index [expr {$edge in {north south} ? 0 : 1}] $entries] {
    lassign $entry x y bterm
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }

    # an output held at a constant keeps its tie cell, which moves to the pin
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set inst $driver
      incr tied
    } else {
      set name [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}][incr placed]
      set inst [odb::dbInst_create $block $master $name]

      # The port keeps a net of its own name, which the netlist, parasitics and
      # constraints of the views then share. Outputs may share their net.
      if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block ${name}_net]
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $inner
      } else {
        if {[$net getName] eq [$bterm getName]} {
          $net rename ${name}_net
        }
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm disconnect
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $port_net
      }
    }

    lassign [nearest_free $segments $taken $core $row $site $edge $x $y [[$inst getMaster] getWidth]] cell_x cell_y
    dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]]
    $inst setOrient [dict get $row_orients $cell_y]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
utl::info FLW 960 "$placed port buffers and $tied tie cells placed at their pins"
