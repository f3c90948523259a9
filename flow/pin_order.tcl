set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The pin placer chooses each edge's places for this outline. The pins are then
# put into those places in the order of the reference list, so that every edge
# keeps release 2.0's order.
set reference {}
set stream [open $::env(PIN_ORDER)]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {west east north south}} {
    utl::error FLW 990 "pin order line not understood: $line"
  }
  dict lappend reference [lindex $line 0] [lindex $line 1]
}
close $stream

proc edge_of {die box} {
  set distance [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $distance] 0
}

set places {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    utl::error FLW 991 "pin [$bterm getName] is not placed as one box"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $die $box]
  set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend places $edge [list $position [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
foreach edge {west east north south} {
  set slots [lsort -integer -index 0 [dict get $places $edge]]
  set names [dict get $reference $edge]
  if {[lsort [lmap slot $slots { lindex $slot 1 }]] ne [lsort $names]} {
    utl::error FLW 992 "the $edge edge holds other pins than the reference order"
  }
  foreach slot $slots name $names {
    if {[lindex $slot 1] eq $name} continue
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    lassign $slot position - layer x1 y1 x2 y2
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus $status
    incr moved
  }
}
utl::info FLW 993 "$moved pins moved into the reference order"

# then each port's buffer at its pin, as for release 2.0
source [file join [file dirname [info script]] port_buffers.tcl]
