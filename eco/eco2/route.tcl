read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set changed {}
set changes [open $::env(CHANGES)]
foreach line [split [string trim [read $changes]] \n] {
  set name [lindex [split $line \t] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend changed $net
}
close $changes

# Every other net is made special, which the router holds as it stands with
# all its wires. The changed nets keep their wires too: the router cuts the
# pieces that lead to pins they lost and adds branches to the pins they gained.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
  $net setSpecial
  incr held
}
puts "route: $held nets held, [llength $changed] changed"

# The router routes anew a net with wire above its top layer, so every changed
# net must lie on Metal4 and below.
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {return 0}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}
foreach net $changed {
  if {[top_layer $net] > 4} {
    error "route: [$net getName] runs above Metal4 and would lose that wire"
  }
}

# the new wires stay on Metal2 to Metal4
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -droute_end_iter 64 -verbose 1
set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  error "route: $violations rule violations left on the changed nets"
}

write_def $::env(OUTPUT)
