source [file join [file dirname [info script]] eco1_common.tcl]

# The routed change on its extraction, which equals sign-off's. Paths that
# still miss are repaired here, by the new cells and the nets of the change
# alone, and routed again.
set before [figures routed]
set setup_worst [expr {min([dict get $before setup func slow], [dict get $before setup shift slow])}]
set hold_worst [expr {min([dict get $before hold func fast], [dict get $before hold shift fast])}]
set electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
if {$setup_worst >= $::env(ECO_SETUP_MARGIN) && $hold_worst >= $::env(ECO_HOLD_MARGIN) && $electrical == 0} {
  puts "eco repair: nothing to repair, routed change passed on unchanged"
  exec cp $::env(ODB) $::env(OUTPUT)
  exec cp [file rootname $::env(ODB)].def [file rootname $::env(OUTPUT)].def
  exec cp $::env(ROUTER_DRC) $reports/eco_drc.rpt
  exit
}

set stream [open $::env(ADDED_CELLS)]
set change [split [string trim [read $stream]] \n]
close $stream
set original [cell_states]
set held $original
foreach name $change {
  dict unset held $name
}

# Every start cell stays locked until the last legalization, so that repair's
# own legalization moves only cells of the change.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $held [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched {}
foreach name $change {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name state} $held {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
source $platform/setRC.tcl
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 20
}
if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement

route_changes $original $held repair

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
if {$failures > 0} {
  puts "eco repair: $failures failures"
  exit 1
}
puts "eco repair: passed"
