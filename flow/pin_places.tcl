set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Every signal pin is put at its place in the list of the released layout, so
# that the abstract keeps the pins of that release. The pin placer's own
# places are dropped.
set places {}
set stream [open $::env(PIN_PLACES)]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6} {
    utl::error FLW 994 "pin place line not understood: $line"
  }
  dict set places [lindex $line 0] [lrange $line 1 end]
}
close $stream

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $places $name]} {
    utl::error FLW 995 "pin $name has no place in $::env(PIN_PLACES)"
  }
  lassign [dict get $places $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 996 "pin $name: no layer $layer_name"
  }
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus PLACED
  dict unset places $name
  incr moved
}
if {[dict size $places] > 0} {
  utl::error FLW 997 "listed pins not in the design: [dict keys $places]"
}
utl::info FLW 998 "$moved pins put at their listed places"

# then each port's buffer at its pin
source [file join [file dirname [info script]] port_buffers.tcl]
